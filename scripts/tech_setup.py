#!/usr/bin/env python3
"""Derive the RVT and LVT view of the installed ASAP7 kit into a build folder."""

import argparse
import gzip
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

VTS = {"RVT": "R", "LVT": "L"}
CORNERS = ["SS", "TT", "FF"]
LIBERTY_PARTS = [
    ("AO", "211120.lib.gz"),
    ("INVBUF", "220122.lib.gz"),
    ("OA", "211120.lib.gz"),
    ("SEQ", "220123.lib"),
    ("SIMPLE", "211120.lib.gz"),
]
MACROS = ["fakeram7_256x256", "fakeregfile_128x64"]
TECH_LEF = "asap7_tech_1x_201209.lef"
TAP_CELL = "TAPCELL_ASAP7_75t_R"


def fail(message):
    print(f"tech_setup: {message}", file=sys.stderr)
    sys.exit(1)


def source(path):
    if not path.is_file():
        fail(f"missing in the installed kit: {path}")
    return path


def install(origin, target, manifest):
    target.parent.mkdir(parents=True, exist_ok=True)
    if origin.suffix == ".gz":
        with gzip.open(origin, "rb") as reader, open(target, "wb") as writer:
            shutil.copyfileobj(reader, writer)
    else:
        shutil.copyfile(origin, target)
    digest = hashlib.sha256(target.read_bytes()).hexdigest()
    manifest.append(f"{digest}  {target.name}  {origin}")
    return target


def liberty_cells(path):
    text = path.read_text(errors="replace")
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", text, re.MULTILINE)


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(errors="replace"), re.MULTILINE)


def check_flavor(path, names, flavor):
    # every standard cell must carry the suffix of its own flavor
    wrong = [name for name in names if not name.endswith(f"_ASAP7_75t_{flavor}")]
    if wrong:
        fail(f"{path.name} holds cells of another flavor: {' '.join(wrong[:5])}")
    if not names:
        fail(f"{path.name} holds no cells")


def tcl_list(paths):
    return " ".join(str(path) for path in paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/kit", help="folder to write")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    platform = Path(arguments.platform)
    out = Path(arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    manifest = []

    # technology and cell views
    tech_lef = install(source(platform / "lef" / TECH_LEF), out / "lef" / TECH_LEF, manifest)
    cell_lefs = []
    cell_gds = []
    for vt, flavor in VTS.items():
        lef = install(source(platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"), out / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef", manifest)
        check_flavor(lef, lef_macros(lef), flavor)
        cell_lefs.append(lef)
        cell_gds.append(install(source(platform / "gds" / f"asap7sc7p5t_28_{flavor}_220121a.gds"), out / "gds" / f"asap7sc7p5t_28_{flavor}_220121a.gds", manifest))

    liberty = {}
    for corner in CORNERS:
        for vt, flavor in VTS.items():
            for part, ending in LIBERTY_PARTS:
                origin = source(platform / "lib" / "NLDM" / f"asap7sc7p5t_{part}_{vt}_{corner}_nldm_{ending}")
                target = out / "lib" / origin.name.removesuffix(".gz")
                install(origin, target, manifest)
                check_flavor(target, liberty_cells(target), flavor)
                liberty.setdefault(corner, []).append(target)

    # memory macros, typical view only
    macro_lefs = []
    macro_libs = []
    for macro in MACROS:
        macro_lefs.append(install(source(platform / "lef" / f"{macro}.lef"), out / "lef" / f"{macro}.lef", manifest))
        macro_libs.append(install(source(platform / "lib" / "NLDM" / f"{macro}.lib"), out / "lib" / f"{macro}.lib", manifest))

    # platform files for layout
    rc_script = install(source(platform / "setRC.tcl"), out / "platform" / "setRC.tcl", manifest)
    tracks = install(source(platform / "openRoad" / "make_tracks.tcl"), out / "platform" / "make_tracks.tcl", manifest)
    rcx_rules = install(source(platform / "rcx_patterns.rules"), out / "platform" / "rcx_patterns.rules", manifest)
    layer_props = install(source(platform / "KLayout" / "asap7.lyp"), out / "platform" / "asap7.lyp", manifest)
    drc_deck = install(source(platform / "drc" / "asap7.lydrc"), out / "platform" / "asap7.lydrc", manifest)

    # the layer map names its LEFs by absolute path, so a DEF streams the same from any folder
    layer_tech = out / "platform" / "asap7.lyt"
    text = source(platform / "KLayout" / "asap7.lyt").read_text()
    lef_lines = "".join(f"<lef-files>{path}</lef-files>" for path in [tech_lef, *cell_lefs, *macro_lefs])
    text, count = re.subn(r"<lef-files>[^<]*</lef-files>", lambda match: "", text)
    if count == 0 or "</lefdef>" not in text:
        fail("asap7.lyt has no LEF list to replace")
    text = text.replace("</lefdef>", f"{lef_lines}</lefdef>", 1)
    text = re.sub(r"<layer-properties_file>[^<]*</layer-properties_file>", f"<layer-properties_file>{layer_props}</layer-properties_file>", text)
    layer_tech.write_text(text)
    manifest.append(f"{hashlib.sha256(text.encode()).hexdigest()}  {layer_tech.name}  derived from {platform / 'KLayout' / 'asap7.lyt'}")

    # settings for Tcl and make
    tcl = [
        f"set kit_dir {out}",
        f"set kit_tech_lef {tech_lef}",
        f"set kit_cell_lefs [list {tcl_list(cell_lefs)}]",
        f"set kit_macro_lefs [list {tcl_list(macro_lefs)}]",
        f"set kit_macro_libs [list {tcl_list(macro_libs)}]",
        f"set kit_gds [list {tcl_list(cell_gds)}]",
    ]
    for corner in CORNERS:
        tcl.append(f"set kit_libs_{corner.lower()} [list {tcl_list(liberty[corner])}]")
    tcl += [
        f"set kit_rc_script {rc_script}",
        f"set kit_tracks_script {tracks}",
        f"set kit_rcx_rules {rcx_rules}",
        f"set kit_layer_tech {layer_tech}",
        f"set kit_drc_deck {drc_deck}",
        f"set kit_site asap7sc7p5t",
        f"set kit_tap_cell {TAP_CELL}",
    ]
    (out / "kit.tcl").write_text("\n".join(tcl) + "\n")

    make = [
        f"KIT_TECH_LEF := {tech_lef}",
        f"KIT_CELL_LEFS := {tcl_list(cell_lefs)}",
        f"KIT_MACRO_LEFS := {tcl_list(macro_lefs)}",
        f"KIT_MACRO_LIBS := {tcl_list(macro_libs)}",
        f"KIT_GDS := {tcl_list(cell_gds)}",
    ]
    for corner in CORNERS:
        make.append(f"KIT_LIBS_{corner} := {tcl_list(liberty[corner])}")
    make.append(f"KIT_LAYER_TECH := {layer_tech}")
    (out / "kit.mk").write_text("\n".join(make) + "\n")

    (out / "manifest.txt").write_text("\n".join(manifest) + "\n")
    print(f"tech_setup: {len(manifest)} files in {out}")


if __name__ == "__main__":
    main()
