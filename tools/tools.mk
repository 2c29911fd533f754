# Tool commands of the flow. The Makefile names only these variables.

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS := $(foreach macro,1P_512x64 1P_256x64 1P_256x32 2P_512x32,\
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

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
