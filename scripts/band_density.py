"""Holds the top's band to the routed bank's densest 24 um tile."""
import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRATCH = ROOT / "build" / "signscripts" / "density"
TILE_UM = 24
# tiles cut by the core's edge or a macro are left out of the worst figures
FULL_TILE = 0.9 * TILE_UM * TILE_UM


def measure(database, window, name, cpus):
    if not Path(database).is_file():
        sys.exit(f"band density: {database} is missing")
    out = SCRATCH / f"{name}.csv"
    log = SCRATCH / f"{name}.log"
    environment = {**os.environ, "DENSITY_DB": str(database), "DENSITY_TILE": str(TILE_UM),
                   "DENSITY_OUT": str(out), "DENSITY_WINDOW": window}
    if out.exists():
        out.unlink()
    with open(log, "w") as handle:
        result = subprocess.run(["taskset", "-c", cpus, "openroad", "-no_init", "-no_splash", "-exit",
                                 str(ROOT / "scripts" / "tile_density.tcl")],
                                cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.exists():
        sys.exit(f"band density: openroad failed on {database}, see {log}")
    with open(out) as handle:
        tiles = [{key: float(value) for key, value in row.items()} for row in csv.DictReader(handle)]
    full = [tile for tile in tiles if tile["free_um2"] >= FULL_TILE]
    if not full:
        sys.exit(f"band density: no full tile in {database}")
    return full


def worst(tiles, key):
    return max(tiles, key=lambda tile: tile[key])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="final", help="top stage to measure (the bank is always final)")
    parser.add_argument("--bank-db", default=str(ROOT / "build/xcm_bank/final.odb"))
    parser.add_argument("--top-db", help="default build/xcm/STAGE.odb")
    parser.add_argument("--cpus", default=os.environ.get("FLAT_CPUS", "1"))
    arguments = parser.parse_args()
    top_db = arguments.top_db or str(ROOT / f"build/xcm/{arguments.stage}.odb")
    SCRATCH.mkdir(parents=True, exist_ok=True)

    bank = measure(arguments.bank_db, "core", "bank", arguments.cpus)
    band = measure(top_db, "band", f"band_{arguments.stage}", arguments.cpus)

    failed = False
    print(f"{'figure':28} {'bank limit':>12} {'band worst':>12}  tile (x, y um)")
    for key, label, unit in (("signal_pins", "signal pins per tile", ""), ("utilization", "cell area share", "")):
        limit = worst(bank, key)[key]
        tile = worst(band, key)
        over = tile[key] > limit
        failed |= over
        print(f"{label:28} {limit:12.3f} {tile[key]:12.3f}  ({tile['x_um']:.1f}, {tile['y_um']:.1f})"
              f"{'  OVER' if over else ''}")
    print(f"band density: {'FAIL' if failed else 'PASS'} ({len(band)} full band tiles, {len(bank)} bank tiles)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
