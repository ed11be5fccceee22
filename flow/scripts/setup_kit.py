# Seven-layer ASAP7 views for the flow, derived from the installed platform
import argparse
import gzip
import json
import os
import re
import shutil
from pathlib import Path

REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
TOP_METAL = 7
VT_FLAVOURS = ["LVT", "SLVT"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MACROS = ["fakeram_256x128", "fakeram7_64x256"]


def write_text(path, text):
    # Unchanged files keep their date, so that make does not redo synthesis for a new kit entry.
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def split_lef(text):
    """Yield (kind, name, block text) for each top-level LEF statement group."""
    pattern = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+).*?^END\s+\2\s*$", re.M | re.S)
    position = 0
    for match in pattern.finditer(text):
        yield None, None, text[position:match.start()]
        yield match.group(1), match.group(2), match.group(0)
        position = match.end()
    yield None, None, text[position:]


def block_layers(block):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", block, re.M))


def write_tech_lef(platform, kit):
    source = (platform / "lef/asap7_tech_1x_201209.lef").read_text()
    kept = []
    dropped = []
    for kind, name, block in split_lef(source):
        if kind == "LAYER" and name in REMOVED_LAYERS:
            dropped.append(name)
            continue
        if kind in ("VIA", "VIARULE") and block_layers(block) & REMOVED_LAYERS:
            dropped.append(name)
            continue
        kept.append(block)
    text = "".join(kept)
    for layer in REMOVED_LAYERS:
        if re.search(rf"\bLAYER\s+{layer}\s*;", text):
            raise SystemExit(f"setup_kit: {layer} still referenced in the technology LEF")
    write_text(kit / "tech.lef", text)
    return dropped


def write_rcx_rules(platform, kit):
    # The rules hold one group of tables for each metal and for each metal above or below it.
    # We drop every table that names a metal above M7 and leave M7 with the empty UNDER and
    # DIAGUNDER headers that the kit's own top metal has.
    lines = (platform / "rcx_patterns.rules").read_text().splitlines()
    out = []
    skip = False
    for line in lines:
        if line.startswith("LayerCount"):
            out.append(f"LayerCount {TOP_METAL}")
            continue
        header = re.match(r"^Metal (\d+) (OVERUNDER|RESOVER|DIAGUNDER|OVER|UNDER)(.*)$", line)
        if header:
            metal = int(header.group(1))
            kind = header.group(2)
            numbers = [int(n) for n in re.findall(r"\d+", header.group(3))]
            skip = metal > TOP_METAL or any(n > TOP_METAL for n in numbers)
            if metal == TOP_METAL and kind in ("UNDER", "DIAGUNDER") and not numbers:
                out.append(line)
                out.append("WIDTH Table 0 entries: ")
                out.append("")
                skip = True
                continue
            if metal == TOP_METAL and kind == "OVERUNDER":
                skip = True
                continue
        if line.startswith("END DensityModel"):
            skip = False
        if not skip:
            out.append(line)
    write_text(kit / "rcx.rules", "\n".join(out) + "\n")


def write_rc(platform, kit):
    rc = []
    for line in (platform / "setRC.tcl").read_text().splitlines():
        layer = re.match(r"set_layer_rc\s+-(layer|via)\s+(\S+)", line)
        if layer:
            if int(layer.group(2)[1:]) > TOP_METAL - (1 if layer.group(1) == "via" else 0):
                continue
            rc.append(line)
        elif line.startswith("set_wire_rc -signal"):
            rc.append(line)
    # The kit's clock estimate (51 ohm/um) is the average of a stack with M8 and M9. Our trunk
    # runs on M5 and above, so we estimate clock wires with M5.
    rc.append("set_wire_rc -clock -layer M5")
    write_text(kit / "setrc.tcl", "\n".join(rc) + "\n")


def write_layers(platform, kit):
    tracks = []
    for line in (platform / "openRoad/make_tracks.tcl").read_text().splitlines():
        layer = re.match(r"make_tracks\s+(\S+)", line)
        if layer and layer.group(1) in REMOVED_LAYERS:
            continue
        if line.strip():
            tracks.append(line)
    write_text(kit / "tracks.tcl", "\n".join(tracks) + "\n")
    signal = os.environ.get("ROUTING_LAYERS", "M2-M7")
    top = signal.split("-")[1]
    write_text(kit / "layers.tcl", f"set_routing_layers -signal {signal} -clock M4-{top}\n")


def liberty_files(platform, kit, corner):
    source = platform / "lib/NLDM"
    # ABC refuses a first library that holds only buffers and inverters and then merges the
    # rest into nothing, so the simple gates lead each list.
    names = []
    for vt in VT_FLAVOURS:
        for group in ["SIMPLE", "INVBUF", "AO", "OA", "SEQ"]:
            found = sorted(source.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                raise SystemExit(f"setup_kit: expected one {group} {vt} {corner} Liberty, found {found}")
            names.append(found[0])
    return [copy_liberty(path, kit) for path in names]


def copy_liberty(path, kit):
    target = kit / "lib" / path.name.removesuffix(".gz")
    if not target.exists():
        if path.suffix == ".gz":
            with gzip.open(path, "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        else:
            shutil.copyfile(path, target)
    return str(target)


def rvt_liberty_files(platform, kit, lvt_files):
    # RVT twins of the LVT views, for hold swaps after routing. The platform holds two RVT FF
    # views of the simple gates, so each twin is taken by the date of its LVT file.
    source = platform / "lib/NLDM"
    copies = []
    for lvt in lvt_files:
        name = Path(lvt).name
        if "_LVT_" not in name:
            continue
        twin = name.replace("_LVT_", "_RVT_")
        found = [path for path in (source / twin, source / f"{twin}.gz") if path.exists()]
        if len(found) != 1:
            raise SystemExit(f"setup_kit: expected one RVT twin of {name}, found {found}")
        copies.append(copy_liberty(found[0], kit))
    return copies


def macro_liberty(platform, kit, role):
    # The SRAMs have one typical view. OpenSTA keeps a library once by name, so each corner
    # gets a copy under its own library name; otherwise the fast corner has no SRAM timing.
    copies = []
    for name in MACROS:
        text = (platform / f"lib/NLDM/{name}.lib").read_text()
        text = re.sub(rf"^library\s*\(\s*{name}\s*\)", f"library({name}_{role})", text, count=1, flags=re.M)
        target = kit / "lib" / f"{name}_{role}.lib"
        write_text(target, text)
        copies.append(str(target))
    return copies


def tcl_list(items):
    return "[list \\\n  " + " \\\n  ".join(items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    platform = Path(args.platform)
    kit = Path(args.out).resolve()
    (kit / "lib").mkdir(parents=True, exist_ok=True)

    dropped = write_tech_lef(platform, kit)
    write_rcx_rules(platform, kit)
    write_rc(platform, kit)
    write_layers(platform, kit)

    cell_lefs = [str(platform / f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ["L", "SL"]]
    macro_lefs = [str(platform / f"lef/{name}.lef") for name in MACROS]
    macro_libs = {role: macro_liberty(platform, kit, role) for role in CORNERS}
    libs = {role: liberty_files(platform, kit, corner) for role, corner in CORNERS.items()}
    rvt_cell_lef = str(platform / "lef/asap7sc7p5t_28_R_1x_220121a.lef")
    rvt_libs = {role: rvt_liberty_files(platform, kit, files) for role, files in libs.items()}

    # Weak x1p and xp cells as the platform bars them, scan flops and clock gates (placed by us,
    # never by a mapper), DFFHQx4 (no scan twin), negative-edge flops and latches.
    dont_use = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4*", "DFFL*", "DHL*", "DLL*"]

    kit_data = {
        "platform": str(platform),
        "tech_lef": str(kit / "tech.lef"),
        "cell_lefs": cell_lefs,
        "macro_lefs": macro_lefs,
        "macro_libs": macro_libs,
        "macros": MACROS,
        "libs": libs,
        "rvt_cell_lef": rvt_cell_lef,
        "rvt_libs": rvt_libs,
        "dont_use": dont_use,
        "site": "asap7sc7p5t",
        "tap_cell": "TAPCELL_ASAP7_75t_L",
        "tie_high": ["TIEHIx1_ASAP7_75t_L", "H"],
        "tie_low": ["TIELOx1_ASAP7_75t_L", "L"],
        "setrc": str(kit / "setrc.tcl"),
        "tracks": str(kit / "tracks.tcl"),
        "layers": str(kit / "layers.tcl"),
        "rcx_rules": str(kit / "rcx.rules"),
        "routing_layers": os.environ.get("ROUTING_LAYERS", "M2-M7").split("-"),
        "removed": sorted(dropped),
    }
    write_text(kit / "kit.json", json.dumps(kit_data, indent=2) + "\n")

    tcl = [f"set kit_tech_lef {kit_data['tech_lef']}",
           f"set kit_cell_lefs {tcl_list(cell_lefs)}",
           f"set kit_macro_lefs {tcl_list(macro_lefs)}",
           ]
    for role, files in libs.items():
        tcl.append(f"set kit_libs_{role} {tcl_list(files)}")
        tcl.append(f"set kit_macro_libs_{role} {tcl_list(macro_libs[role])}")
    tcl += [f"set kit_dont_use [list {' '.join(dont_use)}]",
            f"set kit_site {kit_data['site']}",
            f"set kit_tap_cell {kit_data['tap_cell']}",
            f"set kit_setrc {kit_data['setrc']}",
            f"set kit_tracks {kit_data['tracks']}",
            f"set kit_layers {kit_data['layers']}",
            f"set kit_rcx_rules {kit_data['rcx_rules']}"]
    write_text(kit / "kit.tcl", "\n".join(tcl) + "\n")

    # The RVT views stay out of kit.tcl, which synthesis and placement read: only the stages
    # after routing load them.
    rvt = [f"set kit_rvt_cell_lef {rvt_cell_lef}"]
    for role, files in rvt_libs.items():
        rvt.append(f"set kit_rvt_libs_{role} {tcl_list(files)}")
    write_text(kit / "kit_rvt.tcl", "\n".join(rvt) + "\n")
    print(f"setup_kit: wrote {kit}, removed {', '.join(sorted(dropped))}")


if __name__ == "__main__":
    main()
