#!/usr/bin/env bash
# Latency probe of kedge_esp in Verilator, on the RTL or on a patched copy of it
# usage: scripts/latency.sh OUT_DIR [PATCH]
set -euo pipefail
out=${1:?output folder}
patch_file=${2:-}
mkdir -p "$out"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
fakeram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
test -f "$fakeram" || { echo "missing $fakeram"; echo "LATENCY FAIL"; exit 1; }

# patched copy
rtl=rtl
if [ -n "$patch_file" ]; then
  rm -rf "$out/rtl"
  cp -r rtl "$out/rtl"
  if ! patch -s -p1 -d "$out" < "$patch_file"; then
    echo "LATENCY FAIL patch $patch_file does not apply"
    exit 1
  fi
  rtl=$out/rtl
fi

# build
# The kit's SRAM model carries a specify block, which Verilator warns about and ignores. The
# model is compiled without optimization, because it runs for a few hundred cycles only.
sources=$(ls "$rtl"/kedge_pkg.sv; ls "$rtl"/*.sv | grep -v kedge_pkg.sv)
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module kedge_latency_tb -Mdir "$out/obj" -o kedge_latency \
    tests/latency/kedge_latency_tb.sv tests/xcheck/icg_model.v "$fakeram" $sources \
    > "$out/build.log" 2>&1; then
  tail -n 30 "$out/build.log"
  echo "LATENCY FAIL build"
  exit 1
fi

# run
status=0
timeout 120 "$out/obj/kedge_latency" > "$out/latency.log" 2>&1 || status=$?
grep -v '^- ' "$out/latency.log"
if [ "$status" -ne 0 ]; then
  exit 1
fi
grep -qx "LATENCY PASS" "$out/latency.log" && ! grep -q "LATENCY FAIL" "$out/latency.log"
