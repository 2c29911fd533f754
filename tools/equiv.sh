#!/bin/bash
set -euo pipefail
netlist=$1
out=$2
threads=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in 1P_512x64 1P_256x64 1P_256x32 2P_512x32; do
  libs+=("$kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# eqcheck refuses links and inputs beside its job, so it runs in the real folder with inputs below it.
mkdir -p "$out/in"
work=$(realpath "$out")
rm -rf "$work/in/stages"
cp -r "${EQUIV_STAGES:?EQUIV_STAGES names the synthesis stages of the build}" "$work/in/stages"

# The build's defines (the channel count), as for synthesis
define_args=()
for define in ${EQUIV_DEFINES:?EQUIV_DEFINES holds the defines of the build}; do
  define_args+=(-D "$define")
done

# The RTL leaves scan_out tied low and the layout drives it from the chains, so both lose it.
gatesyn ref --top sdvmux "${lib_args[@]}" "${define_args[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/reference.v" "$@"
laypnr_script="$work/in/strip.tcl"
cat > "$laypnr_script" <<TCL
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {1P_512x64 1P_256x64 1P_256x32 2P_512x32} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_\${macro}_c2_bm_bist.lef
}
foreach lib {${libs[*]}} {
  read_liberty \$lib
}
read_verilog $netlist
link_design sdvmux
set block [ord::get_db_block]
foreach term [\$block getBTerms] {
  if {[string match {scan_out*} [\$term getName]]} {
    set net [\$term getNet]
    \$term disconnect
    odb::dbBTerm_destroy \$term
  }
}
write_verilog $work/in/netlist.v
TCL
laypnr -exit "$laypnr_script" > "$work/strip.log" 2>&1

# An x, an undriven net or a case the RTL leaves open may take any value in the netlist; a strict
# reading of x is kept for an RTL whose reference names none.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'sdvmux'
verilog_design2_top: 'sdvmux'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ring_clk', 'scan_clk0', 'scan_clk1', 'scan_clk2', 'scan_clk3']
control_rule: off
constants: {scan_en: 0}
reset: {core_rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
eqcheck --config job.yaml
