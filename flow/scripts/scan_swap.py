# Scan flop swap on OpenDB: DFFHQN to SDFH of the same drive, SE on scan_en
import re
import sys

import odb
from openroad import Design, Tech

# The divider and the reset synchronizers keep their plain flops: a scan path into a
# synchronizer's first stage would be a crossing, and the divider clocks the AXI domain.
EXCLUDED = ("u_clock_div/",)
FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|SL)$")


def main(source, target):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    db = block.getDataBase()
    scan_enable = block.findBTerm("scan_en").getNet()

    swapped = 0
    kept = 0
    for inst in list(block.getInsts()):
        match = FLOP.match(inst.getMaster().getName())
        if not match:
            continue
        name = inst.getName()
        if name.replace("\\", "").startswith(EXCLUDED):
            kept += 1
            continue
        scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
        module = inst.getModule()
        odb.dbInst_destroy(inst)
        scan = odb.dbInst_create(block, scan_master, name, False, module)
        for pin, net in nets.items():
            scan.findITerm(pin).connect(net)
        scan.findITerm("SE").connect(scan_enable)
        swapped += 1

    print(f"scan_swap: {swapped} flops swapped to SDFH, {kept} kept under {', '.join(EXCLUDED)}")
    design.writeDb(target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
