#!/usr/bin/env bash
# Four-state reset check in Icarus on the RTL as Yosys elaborates it
# usage: scripts/xcheck.sh OUT_DIR [plusargs...]
set -euo pipefail
out=${1:?output folder}
shift
mkdir -p "$out"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM

# elaborate
sources=$(ls rtl/kedge_pkg.sv; ls rtl/*.sv | grep -v kedge_pkg.sv)
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $lib/fakeram_256x128.lib
  read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_slang $(echo $sources) --top kedge_esp --keep-hierarchy
  hierarchy -top kedge_esp
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/kedge_esp_rtl.v"

# simulate
iverilog -g2012 -o "$out/xcheck.vvp" -s kedge_esp_xcheck_tb \
  tests/xcheck/kedge_esp_xcheck_tb.v tests/xcheck/icg_model.v \
  tests/xcheck/fakeram_model.v "$out/kedge_esp_rtl.v"
timeout 600 vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"
grep -qx "XCHECK PASS" "$out/xcheck.log" && ! grep -q "XCHECK FAIL" "$out/xcheck.log"
