# Synthesis: tools/synth.tcl OUT_DIR THREADS SDC RTL..
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_TOOL_FILES := tools/synth.tcl

# Layout stages. The router stops on any name that matches nothing or any guessed value, and
# each stage's hook names the checks that end it.
LAYOUT = FLOW_HOOKS=tools/hooks laypnr --no-guess -exit
LAYOUT_TOOL_FILES := $(wildcard tools/hooks/*.tcl)

# Equivalence of a layout netlist against the RTL: tools/equiv.sh NETLIST OUT_DIR THREADS RTL..
EQUIVALENCE = tools/equiv.sh
EQUIV_TOOL_FILES := tools/equiv.sh

# The same proof on a copy of the RTL with a deliberate bug, which passes only on a difference that
# the checker decides and names: tools/equiv_fault.sh NETLIST OUT_DIR THREADS RTL..
EQUIVALENCE_FAULT = tools/equiv_fault.sh
