#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
DESIGN_MACROS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",   # histogram banks, four a lane
    "RM_IHPSG13_1P_512x64_c2_bm_bist",   # region map
    "RM_IHPSG13_1P_256x64_c2_bm_bist",   # point queue
]

# The kit's fast SRAM view is characterized at -55 C, while the cells' fast corner is -40 C.
# Timing takes the macro's view by the corner's role, so this file serves the fast corner.
CORNERS = {
    "slow": "slow_1p08V_125C",
    "typical": "typ_1p20V_25C",
    "fast": "fast_1p32V_m55C",
}

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"make_macros: {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def kit_folder():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    folder = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    if not folder.is_dir():
        fail(f"no SRAM library at {folder}")
    return folder


def model_cores(kit, model):
    """The kit's behavioural core files that the macro's model instantiates."""
    text = model.read_text(errors="replace")
    found = []
    for core in sorted(set(re.findall(r"^\s*(SRAM_\w+)\s*#?\s*\(", text, re.M))):
        sources = [path for path in sorted((kit / "verilog").glob("*.v"))
                   if re.search(rf"^\s*module\s+{core}\b", path.read_text(errors="replace"), re.M)]
        if len(sources) != 1:
            fail(f"{model.name} instantiates {core}, defined in {len(sources)} kit files")
        found.append(sources[0])
    return found


def views_of(kit, name):
    views = {
        "lef": [kit / "lef" / f"{name}.lef"],
        "gds": [kit / "gds" / f"{name}.gds"],
        "verilog": [kit / "verilog" / f"{name}.v"],
    }
    for role, corner in CORNERS.items():
        views[f"lib_{role}"] = [kit / "lib" / f"{name}_{corner}.lib"]
    missing = [str(path) for paths in views.values() for path in paths if not path.is_file()]
    if missing:
        fail(f"{name}: the kit lacks {', '.join(missing)}")
    views["verilog"] += model_cores(kit, views["verilog"][0])
    return views


def check_copy(name, kind, path):
    text = path.read_text(errors="replace") if kind != "gds" else ""
    if kind == "lef" and not re.search(rf"^\s*MACRO\s+{name}\s*$", text, re.M):
        fail(f"{path} does not define MACRO {name}")
    if kind.startswith("lib") and not re.search(rf'^\s*cell\s*\(\s*"?{name}"?\s*\)', text, re.M):
        fail(f"{path} does not define cell {name}")
    if kind == "gds" and name.encode() not in path.read_bytes():
        fail(f"{path} holds no structure {name}")


def main():
    parser = argparse.ArgumentParser(description="Assemble the design's SRAM views from the kit into the build folder.")
    parser.add_argument("--out", default=str(ROOT / "build" / "macros"))
    parser.add_argument("macros", nargs="*", default=DESIGN_MACROS)
    args = parser.parse_args()

    # REFUSALS
    asked = list(dict.fromkeys(args.macros))
    if any(WITHDRAWN in name or name.startswith("RM_IHPSG13_2P_1024x32") for name in asked):
        fail(f"{WITHDRAWN} is withdrawn from the release and is never assembled")
    out = Path(os.path.abspath(args.out))
    if not out.is_relative_to(ROOT / "build") or out == ROOT / "build":
        fail(f"{out} is not a folder under build/, and kit files never go into the repository")

    # COPIES
    kit = kit_folder()
    if out.exists():
        shutil.rmtree(out)
    manifest = {
        "kit": str(kit),
        "withdrawn": WITHDRAWN,
        "corners": CORNERS,
        "note": "the fast view is characterized at fast_1p32V_m55C and serves the cells' fast_1p32V_m40C corner",
        "macros": {},
    }
    for name in asked:
        entry = {}
        for kind, sources in views_of(kit, name).items():
            folder = out / kind.split("_")[0]
            folder.mkdir(parents=True, exist_ok=True)
            entry[kind] = []
            for source in sources:
                copy = folder / source.name
                shutil.copyfile(source, copy)
                if digest(copy) != digest(source):
                    fail(f"{copy} differs from {source}")
                if source.stem.startswith(name):
                    check_copy(name, kind, copy)
                entry[kind].append({"path": str(copy.relative_to(out)), "source": str(source), "sha256": digest(copy)})
        manifest["macros"][name] = entry

    # WITHDRAWN SHAPE LEFT OUT
    for path in sorted(out.rglob("*")):
        if path.is_file() and WITHDRAWN.encode() in path.read_bytes():
            fail(f"{path} names {WITHDRAWN}")

    (out / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"make_macros: {len(asked)} macros in {out}: {', '.join(asked)}")


if __name__ == "__main__":
    main()
