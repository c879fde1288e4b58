#!/usr/bin/env python3
"""The PLL's budgets as the block holds them, for the hand-off: python3 flow/top/pll_budgets.py BUMPS HALO OUT"""
import csv
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "views"))
import make_pll_views as pll

bumps_file, halo, out = sys.argv[1], float(sys.argv[2]), Path(sys.argv[3])
limits = tomllib.loads(Path("signoff/pigfish_arb.limits.toml").read_text())
load_mw = limits["power"]["macro_mw"]["quadrant_pll"]
ir_pct = limits["limits"]["ir_drop_pct"]

with open(bumps_file) as source:
    sites = [row for row in csv.DictReader(source, delimiter="\t") if row["net"] == "VDD_PLL"]
if len(sites) != 2:
    sys.exit(f"{bumps_file}: {len(sites)} VDD_PLL sites, not 2")

lines = [
    f"# written by flow/top/pll_budgets.py from {bumps_file}, the PLL views' script and the specification's limits",
    f"cell                 {pll.NAME}, {pll.WIDTH:g} x {pll.HEIGHT:g} um, instance u_pll",
    f"control setup        {pll.SETUP_PS:g} ps before ref_clk rises, every corner, ctrl[11:0]",
    f"control hold         {pll.HOLD_PS:g} ps after ref_clk rises, every corner, ctrl[11:0]",
    "lock                 asynchronous, taken through a two-flop synchronizer on ref_clk",
    "clk_out              core clock source, 1.205 ns after reset",
    f"input transition     {pll.MAX_TRANSITION_PS:g} ps at most on every input",
    f"supply               VDD_PLL at core voltage, {load_mw:g} mW, not joined to VDD inside the block",
    "supply pins          " + ", ".join(f"{net} on {pll.SUPPLY_LAYER} at y {y:g} um" for net, y in pll.SUPPLY_BARS),
]
for net, x, y in ((s["net"], float(s["x"]), float(s["y"])) for s in sites):
    lines.append(f"bump                 {net} at {x:.3f} {y:.3f} um in the block's frame")
lines.append(f"static IR drop       {ir_pct:g}% of the rail in the block's top level, 2% in all from the bumps")
lines += [
    f"halo                 {halo:g} um on every side, no cell and no row",
    "blockage             " + ", ".join(pll.BLOCKED_LAYERS) + " over the whole cell, no signal or core strap below M8",
]
out.write_text("\n".join(lines) + "\n")
