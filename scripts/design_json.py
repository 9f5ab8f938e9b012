#!/usr/bin/env python3
"""Design descriptions of both levels, from the files in rtl/ and tb/."""

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = "rtl/l1d_pkg.sv"
MODEL_DIR = "rtl/models"
GENERATOR = "scripts/design_json.py"
BENCH_TOP = "l1d_tb"

PLUSARGS = [
    "+test=workload",
    "+test=conflicts",
    "+test=misses",
    "+test=stores",
    "+test=recycle",
    "+test=control",
    "+test=errors",
    "+test=reset",
    "+test=review",
    "+test=random",
    "+test=state",
    "+test=parity +fakeram_32x46_upset_mask=7ffffffff +fakeram_32x46_upset_match=35a6c91e7 +fakeram_32x46_upset_bit=0",
]

LEVELS = {
    "l1d": {
        "config": "flow/l1d/config.mk",
        "sdc": ["constraints/l1d.func.sdc"],
    },
    "l1d_bank": {
        "config": "flow/l1d_bank/config.mk",
        "sdc": ["constraints/l1d_bank.func.sdc"],
        "instance": "dut.u_bank0",
    },
}

# Release 1.3's engineering change: the same files, patched by make into this copy
ECO_SOURCE = "build/eco/src"
ECO_PATCH_DIR = "eco"
# The top's layout ECO of E2 on release 1.2's routed top: the copy with fixes E1 and E2 alone
# (make eco12-src), since the top's fixes E3 and E4 are not in that ECO
ECO12_SOURCE = "build/eco_e12/src"

SOURCE_SUFFIXES = (".sv", ".v")
HEADER_SUFFIXES = (".svh", ".vh")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_unit(path):
    text = strip_comments(path.read_text())
    return {
        "path": path.relative_to(ROOT).as_posix(),
        "modules": re.findall(r"^\s*module\s+(?:automatic\s+|static\s+)?(\w+)", text, re.M),
        "packages": re.findall(r"^\s*package\s+(\w+)", text, re.M),
        "interfaces": re.findall(r"^\s*interface\s+(\w+)", text, re.M),
        "words": set(re.findall(r"\b\w+\b", text)),
        "text": text,
    }


def sources(folder):
    base = ROOT / folder
    if not base.is_dir():
        return []
    return sorted(p for p in base.iterdir() if p.is_file() and p.suffix in SOURCE_SUFFIXES)


def has_headers(folder):
    base = ROOT / folder
    return base.is_dir() and any(p.suffix in HEADER_SUFFIXES for p in base.iterdir())


def index_modules(units):
    owner = {}
    for unit in units:
        for module in unit["modules"]:
            if module in owner:
                sys.exit(f"design_json: module {module} is in {owner[module]['path']} and {unit['path']}")
            owner[module] = unit
    return owner


def reachable(top, owner):
    """Files that the hierarchy under top instantiates, top first."""
    if top not in owner:
        return []
    seen = []
    pending = [top]
    while pending:
        unit = owner[pending.pop(0)]
        if unit in seen:
            continue
        seen.append(unit)
        for name, other in owner.items():
            if other is not unit and name in unit["words"] and other not in seen:
                pending.append(name)
    return seen


def bench_of(top, units):
    """Bench files that the bench top reaches through its modules, interfaces and packages."""
    names = {}
    for unit in units:
        for name in unit["modules"] + unit["interfaces"] + unit["packages"]:
            names[name] = unit
    if top not in names:
        sys.exit(f"design_json: no bench top {top} in tb/")
    seen = []
    pending = [names[top]]
    while pending:
        unit = pending.pop(0)
        if unit in seen:
            continue
        seen.append(unit)
        pending += [other for name, other in names.items() if name in unit["words"] and other not in seen]
    return [unit for unit in units if unit in seen]


def order_bench(units):
    """Packages first, each after those it imports, then the modules, the bench's top last."""
    packages = [u for u in units if u["packages"]]
    ordered = []
    while packages:
        placed = {name for u in ordered for name in u["packages"]}
        ready = [u for u in packages
                 if not any(re.search(rf"\b{name}\s*::", u["text"])
                            for other in packages if other is not u for name in other["packages"]
                            if name not in placed)]
        if not ready:
            ready = packages[:1]
        ordered.append(ready[0])
        packages.remove(ready[0])
    others = sorted((u for u in units if not u["packages"]),
                    key=lambda unit: (BENCH_TOP in unit["modules"], unit["path"]))
    return ordered + others


def toggles(clock, units):
    pattern = re.compile(
        rf"\b{clock}\s*(?:<=|=)\s*[~!]\s*{clock}\b|forever[^;]*\b{clock}\b|always\s*#[^;]*\b{clock}\b")
    return any(pattern.search(unit["text"]) for unit in units)


def describe(level, rtl_units, model_units, bench_units, owner):
    settings = LEVELS[level]
    design_units = reachable(level, owner)
    if not design_units:
        return None
    package = [u for u in rtl_units if u["path"] == PACKAGE]
    files = [u["path"] for u in package] + sorted(u["path"] for u in design_units)

    # Bench files: the top's other RTL, the macro and cell models, then the bench
    top_units = reachable("l1d", owner)
    rest = sorted(u["path"] for u in top_units if u["path"] not in files)
    bench_words = set().union(*(u["words"] for u in top_units + bench_units)) if top_units else set()
    models = [u["path"] for u in model_units if set(u["modules"]) & bench_words]
    bench_files = rest + models + [u["path"] for u in order_bench(bench_units)]

    clocks = [{"port": "clk", "period_ns": 0.952, "target_ns": 0.952}]
    if level == "l1d":
        scan_period = 10.0 if toggles("scan_clk", bench_units) else None
        clocks.append({"port": "scan_clk", "period_ns": scan_period, "target_ns": 10.0})

    bench = {
        "top": BENCH_TOP,
        "files": bench_files,
        "inc": ["tb"] if has_headers("tb") else [],
        "data": ["tests/cases"] if (ROOT / "tests/cases").is_dir() else [],
        "seconds": None,
        "plusargs": PLUSARGS,
    }
    if "instance" in settings:
        bench["instance"] = settings["instance"]

    macros = ["fakeram_256x64", "fakeram_32x46"]
    if level == "l1d":
        macros += ["fakeregfile_64x64", "l1d_bank"]

    return {
        "generated": f"written by {GENERATOR} (make design-json) from rtl/ and tb/; edit the generator, not this file",
        "top": level,
        "files": files,
        "inc": ["rtl"] if has_headers("rtl") else [],
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": None,
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": settings["config"], "sdc": settings["sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def eco_paths(design, source=ECO_SOURCE, target="eco-src"):
    """The description of a patched copy: every rtl/ and tb/ path moved under the copy's folder."""
    for patch in sorted((ROOT / ECO_PATCH_DIR).glob("*.patch")):
        for line in patch.read_text().splitlines():
            if line.startswith(("--- /dev/null", "+++ /dev/null")):
                sys.exit(f"design_json: {patch.relative_to(ROOT)} adds or removes a file, which the ECO description cannot follow")

    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            return f"{source}/{path}"
        return path

    eco = json.loads(json.dumps(design))
    eco["generated"] = (f"written by {GENERATOR} (make design-json) from rtl/ and tb/ as patched by make "
                        f"into {source} (make {target}); edit the generator, not this file")
    eco["files"] = [moved(path) for path in eco["files"]]
    eco["inc"] = [moved(path) for path in eco["inc"]]
    eco["bench"]["files"] = [moved(path) for path in eco["bench"]["files"]]
    eco["bench"]["inc"] = [moved(path) for path in eco["bench"]["inc"]]

    # Leave out the patched bench's look inside the RTL, which sign-off's bench may not take and
    # its netlist builds cannot link; make eco-bench keeps it
    eco["bench"]["defines"] = ["L1D_TB_NETLIST"]
    return eco


def main():
    check = "--check" in sys.argv[1:]
    rtl_units = [read_unit(p) for p in sources("rtl")]
    model_units = [read_unit(p) for p in sources(MODEL_DIR)]
    bench_units = bench_of(BENCH_TOP, [read_unit(p) for p in sources("tb")])
    if not any(u["path"] == PACKAGE for u in rtl_units):
        sys.exit(f"design_json: {PACKAGE} is missing")
    owner = index_modules(rtl_units)

    stale = 0
    for level in LEVELS:
        design = describe(level, rtl_units, model_units, bench_units, owner)
        target = ROOT / "designs" / f"{level}.json"
        if design is None:
            print(f"design_json: no module {level} in rtl/, so {target.relative_to(ROOT)} is not written")
            stale += 1
            continue
        descriptions = [(level, design), (f"{level}_eco", eco_paths(design))]
        if level == "l1d":
            descriptions.append((f"{level}_layout_eco", eco_paths(design, ECO12_SOURCE, "eco12-src")))
        for name, description in descriptions:
            target = ROOT / "designs" / f"{name}.json"
            text = json.dumps(description, indent=2) + "\n"
            if check:
                if not target.is_file() or target.read_text() != text:
                    print(f"design_json: {target.relative_to(ROOT)} differs from what {GENERATOR} writes")
                    stale += 1
                continue
            target.parent.mkdir(exist_ok=True)
            target.write_text(text)
            print(f"design_json: wrote {target.relative_to(ROOT)} "
                  f"({len(description['files'])} RTL files, {len(description['bench']['files'])} bench files)")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
