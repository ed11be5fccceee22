# model targets
MODEL_ENV := PYTHONPATH=model:tests/model OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

.PHONY: model-test cases
model-test:
	$(MODEL_ENV) python3 -m unittest discover -s tests/model -p 'test_*.py' -v

cases:
	$(MODEL_ENV) python3 model/gen_cases.py
