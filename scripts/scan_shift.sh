#!/usr/bin/env bash
# Scan shift simulation of a kedge_part netlist through every chain, in Icarus
# usage: scripts/scan_shift.sh NETLIST CHAIN_LIST OUT_DIR
set -euo pipefail
netlist=${1:?netlist}
chains=${2:?chain list from stitching}
out=${3:?output folder}
tech=${TECH_DIR:-build/tech}
mkdir -p "$out"

# Kit models, less the scan flops and the bank, which the bench models itself
models=()
while read -r model; do
  case $(basename "$model") in
    fakeram*) ;;
    *_SEQ_*)
      awk '/^module SDFH/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' "$model" > "$out/$(basename "$model")"
      models+=("$out/$(basename "$model")") ;;
    *) models+=("$model") ;;
  esac
done < "$tech/models"

# Chain lengths
plusargs=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $5 }' "$chains")
count=$(grep -c '^chain ' "$chains")
if [ "$count" -ne 4 ]; then
  echo "$chains lists $count chains, not 4"
  echo "SCAN SHIFT FAIL"
  exit 1
fi

iverilog -g2012 -o "$out/scan_shift.vvp" -s kedge_part_scan_tb \
  tests/scan/kedge_part_scan_tb.v tests/scan/scan_cells.v "${models[@]}" "$netlist" \
  2> "$out/iverilog.log" || { cat "$out/iverilog.log"; echo "SCAN SHIFT FAIL"; exit 1; }
# shellcheck disable=SC2086
timeout 1800 vvp -n "$out/scan_shift.vvp" $plusargs | tee "$out/scan_shift.log"
tail -n 1 "$out/scan_shift.log" | grep -qx "SCAN SHIFT PASS"
