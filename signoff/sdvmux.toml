include = ["signoff/sdvmux.limits.toml", "signoff/common.toml"]
design = "designs/sdvmux.json"
# SUPPLY TAPS
# Six taps a rail, three on each edge bus at a sixth, a half and five sixths of the die width,
# VSS one strap pitch east of VDD. The grid stage writes them to build/sdvmux/pnr/supply_taps.txt.
[power]
sources.VDD = [
  ["TopMetal1", 533.52, 15.00], ["TopMetal1", 1600.56, 15.00], ["TopMetal1", 2667.60, 15.00],
  ["TopMetal1", 533.52, 2120.00], ["TopMetal1", 1600.56, 2120.00], ["TopMetal1", 2667.60, 2120.00],
]
sources.VSS = [
  ["TopMetal1", 593.52, 47.00], ["TopMetal1", 1660.56, 47.00], ["TopMetal1", 2727.60, 47.00],
  ["TopMetal1", 593.52, 2088.00], ["TopMetal1", 1660.56, 2088.00], ["TopMetal1", 2727.60, 2088.00],
]

# LAYOUT
[files]
synth = "build/sdvmux/synth/sdvmux.v"
def = "build/sdvmux/pnr/10_final.def"
gds = "build/sdvmux/pnr/10_final.gds"

