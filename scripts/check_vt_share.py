# Threshold-voltage mix of the standard cells

import os
import re
import sys

import odb

# Macros and physical-only cells are not counted. Tie cells have a signal pin and count.
SLVT_LIMIT = 28.0
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
ORDER = ["LVT", "SLVT", "RVT", "SRAM", "unknown"]
SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}


def stop(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def has_signal_pin(master):
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def classify(inst, cache):
    """'macro', 'physical' or the flavour of a standard cell ('unknown' when the suffix is not known)."""
    master = inst.getMaster()
    name = master.getName()
    if name not in cache:
        if master.isBlock() or name.startswith("fakeram"):
            kind = "macro"
        elif (name.startswith(PHYSICAL_PREFIXES) or master.isFiller() or master.isEndCap()
              or master.getType() in PHYSICAL_TYPES or not has_signal_pin(master)):
            kind = "physical"
        else:
            found = SUFFIX.search(name)
            kind = FLAVOURS[found[1]] if found else "unknown"
        cache[name] = kind
    if cache[name] not in ("macro", "physical") and inst.isPhysicalOnly():
        return "physical"
    return cache[name]


def main():
    if len(sys.argv) != 2 or sys.argv[1] in ("-h", "--help"):
        print("usage: openroad -python -exit scripts/check_vt_share.py DATABASE\n"
              f"Counts standard cells by Vt flavour and checks SLVT <= {SLVT_LIMIT:g}% of them.")
        sys.exit(0 if len(sys.argv) == 2 else 1)
    path = sys.argv[1]
    print(f"Reading {path} ...", flush=True)
    db = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(db, path) is None or db.getChip() is None:
        stop(f"cannot read {path}")
    block = db.getChip().getBlock()
    insts = list(block.getInsts())
    print(f"Classifying {len(insts)} instances ...", flush=True)

    counts = {kind: 0 for kind in ORDER + ["macro", "physical"]}
    unknown_masters = {}
    cache = {}
    for inst in insts:
        kind = classify(inst, cache)
        counts[kind] += 1
        if kind == "unknown":
            unknown_masters[inst.getMaster().getName()] = unknown_masters.get(inst.getMaster().getName(), 0) + 1
    cells = sum(counts[kind] for kind in ORDER)
    print(f"Left out: {counts['macro']} macros, {counts['physical']} physical-only cells "
          f"(tap, fill, decap, endcap, no signal pin)", flush=True)

    print(f"{'flavour':8s} {'cells':>8s} {'share':>7s}")
    for kind in ORDER:
        share = 100.0 * counts[kind] / cells if cells else 0.0
        print(f"{kind:8s} {counts[kind]:8d} {share:6.2f}%")
    print(f"{'total':8s} {cells:8d}")

    failures = []
    slvt_failed = False
    if counts["unknown"]:
        listed = ", ".join(f"{name} ({n})" for name, n in sorted(unknown_masters.items())[:5])
        failures.append(f"{counts['unknown']} cells of unknown flavour: {listed}")
    if cells == 0:
        failures.append("no standard cells in the database, so no SLVT share")
    else:
        slvt = 100.0 * counts["SLVT"] / cells
        passed = slvt <= SLVT_LIMIT
        print(f"{'PASS' if passed else 'FAIL'}  SLVT share {slvt:.2f}% of {cells} cells "
              f"({counts['SLVT']} SLVT), target at most {SLVT_LIMIT:g}%; LVT unrestricted", flush=True)
        slvt_failed = not passed
    for reason in failures:
        print(f"FAIL  {reason}", flush=True)
    if failures or slvt_failed:
        print("Vt share check FAILED", flush=True)
        sys.exit(1)
    print("Vt share check passed", flush=True)


if __name__ == "__main__":
    main()
