"""Lawson-Hanson active-set NNLS in floating point, the exact reference for the solver."""

import numpy as np


def nnls(a, b, tolerance=1e-10, limit=None):
    a = np.asarray(a, dtype=float)
    b = np.asarray(b, dtype=float)
    rows, columns = a.shape
    limit = limit or 30 * columns
    passive = np.zeros(columns, dtype=bool)
    x = np.zeros(columns)
    scale = tolerance * np.abs(a).max() * np.abs(b).max() * rows

    # Outer loop: free the variable with the steepest descent
    for _ in range(limit):
        gradient = a.T @ (b - a @ x)
        candidates = ~passive & (gradient > scale)
        if not candidates.any():
            break
        passive[np.argmax(np.where(candidates, gradient, -np.inf))] = True

        # Inner loop: step back until the passive solution is feasible
        while True:
            z = np.zeros(columns)
            z[passive] = np.linalg.lstsq(a[:, passive], b, rcond=None)[0]
            if (z[passive] > 0).all():
                x = z
                break
            blocking = passive & (z <= 0)
            ratios = x[blocking] / (x[blocking] - z[blocking])
            x = x + ratios.min() * (z - x)
            passive &= x > scale * 1e-6
            x[~passive] = 0.0
    return x
