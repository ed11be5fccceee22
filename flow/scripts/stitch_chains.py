# Scan chains stitched by placement on OpenDB
import os
import sys

import odb
from openroad import Design, Tech

CHAINS = int(os.environ["SCAN_CHAINS"])


def main(source, target):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    if any(inst.findITerm("SI").getNet() for inst in flops):
        sys.exit("stitch_chains: scan inputs are already connected")

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    # Chain i takes the i-th sixteenth of the flops from west to east, so it runs under its
    # own scan_in[i] and scan_out[i] pins on the north edge. It goes down the west half of
    # its strip and back up the east half, so both ends are at the top.
    flops.sort(key=lambda inst: centre(inst))
    lengths = []
    for chain in range(CHAINS):
        strip = flops[chain * len(flops) // CHAINS:(chain + 1) * len(flops) // CHAINS]
        half = len(strip) // 2
        down = sorted(strip[:half], key=lambda inst: (-centre(inst)[1], centre(inst)[0]))
        up = sorted(strip[half:], key=lambda inst: (centre(inst)[1], centre(inst)[0]))
        order = down + up

        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        net = scan_in.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_in[{chain}]")
            scan_in.connect(net)
        for inst in order:
            inst.findITerm("SI").connect(net)
            net = inst.findITerm("QN").getNet()
            if net is None:
                net = odb.dbNet_create(block, f"{inst.getName()}_scan_out")
                inst.findITerm("QN").connect(net)

        # scan_out is tied low in the RTL; the tie cell goes once nothing else uses it.
        tied = scan_out.getNet()
        scan_out.disconnect()
        scan_out.connect(net)
        if tied is not None and not list(tied.getBTerms()):
            loads = [term for term in tied.getITerms() if term.isInputSignal()]
            if not loads:
                for term in list(tied.getITerms()):
                    odb.dbInst_destroy(term.getInst())
                odb.dbNet_destroy(tied)
        lengths.append(len(order))

    print(f"stitch_chains: {len(flops)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}")
    design.writeDb(target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
