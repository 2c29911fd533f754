include = ["signoff/sdvmux32.limits.toml", "signoff/common.toml"]
design = "designs/sdvmux32.json"
# SUPPLY TAPS
# Six taps a rail, three on each edge bus at a sixth, a half and five sixths of the die width,
# VSS one strap pitch east of VDD. The grid stage writes them to build/sdvmux32/pnr/supply_taps.txt.
[power]
sources.VDD = [
  ["TopMetal1", 547.28, 15.00], ["TopMetal1", 1641.84, 15.00], ["TopMetal1", 2736.40, 15.00],
  ["TopMetal1", 547.28, 2177.00], ["TopMetal1", 1641.84, 2177.00], ["TopMetal1", 2736.40, 2177.00],
]
sources.VSS = [
  ["TopMetal1", 607.28, 47.00], ["TopMetal1", 1701.84, 47.00], ["TopMetal1", 2796.40, 47.00],
  ["TopMetal1", 607.28, 2145.00], ["TopMetal1", 1701.84, 2145.00], ["TopMetal1", 2796.40, 2145.00],
]

# LAYOUT
[files]
synth = "build/sdvmux32/synth/sdvmux.v"
def = "build/sdvmux32/pnr/10_final.def"
gds = "build/sdvmux32/pnr/10_final.gds"

