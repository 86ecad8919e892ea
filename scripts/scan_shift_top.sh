#!/usr/bin/env bash
# Scan shift simulation of a kedge_esp netlist with its partitions through all 41 chains, in Icarus
# usage: scripts/scan_shift_top.sh TOP_NETLIST PART_NETLIST TOP_CHAIN_LIST PART_CHAIN_LIST OUT_DIR
set -euo pipefail
top_netlist=${1:?top netlist}
part_netlist=${2:?partition netlist}
top_chains=${3:?top chain list from stitching}
part_chains=${4:?partition chain list from stitching}
out=${5:?output folder}
tech=${TECH_DIR:-build/tech}

# The stitched top shifted in about 21 minutes, so the three-hour default only stops a hung run.
time_limit=${SCAN_TIME_LIMIT:-10800}

fail() {
  echo "$*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

awk -v limit="$time_limit" 'BEGIN { exit !(limit + 0 > 0) }' || fail "time limit $time_limit is not a positive number of seconds"
for file in "$top_netlist" "$part_netlist" "$top_chains" "$part_chains" "$tech/models"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$out"

# Chain lists
# Each chain line is "chain NUMBER IN OUT LENGTH", followed by its flops one a line. Prints
# "NUMBER IN OUT LENGTH" for every chain whose flop count matches its length.
read_chains() {
  awk '
    function close_chain() {
      if (number != "" && flops != length_given) {
        printf "%s: chain %s lists %d flops, not %d\n", FILENAME, number, flops, length_given > "/dev/stderr"
        bad = 1
      }
    }
    $1 == "chain" && NF == 5 && $2 ~ /^[0-9]+$/ && $5 ~ /^[0-9]+$/ {
      close_chain()
      number = $2
      length_given = $5
      flops = 0
      print $2, $3, $4, $5
      next
    }
    NF == 1 && number != "" { flops++; next }
    {
      printf "%s:%d: line not understood: %s\n", FILENAME, FNR, $0 > "/dev/stderr"
      bad = 1
      exit
    }
    END { close_chain(); exit bad }
  ' "$1"
}

part_list=$(read_chains "$part_chains") || fail "$part_chains cannot be read"
top_list=$(read_chains "$top_chains") || fail "$top_chains cannot be read"

# Expected chains
# Partition chains 0 to 3 run scan_in[k] to scan_out[k]. The top's own chains are 32 to 39 on
# the same port bits, and chain 40 runs scan_ref_in to scan_ref_out.
expected_part=$(for k in 0 1 2 3; do echo "$k scan_in[$k] scan_out[$k]"; done)
expected_top=$(for k in $(seq 32 39); do echo "$k scan_in[$k] scan_out[$k]"; done; echo "40 scan_ref_in scan_ref_out")
part_count=$(grep -c . <<< "$part_list" || true)
top_count=$(grep -c . <<< "$top_list" || true)
[ "$part_count" -eq 4 ] || fail "$part_chains lists $part_count chains, not 4"
[ "$top_count" -eq 9 ] || fail "$top_chains lists $top_count chains, not 9"
[ "$(cut -d' ' -f1-3 <<< "$part_list")" = "$expected_part" ] || fail "$part_chains does not hold chains 0 to 3 on scan_in[k] and scan_out[k]"
[ "$(cut -d' ' -f1-3 <<< "$top_list")" = "$expected_top" ] || fail "$top_chains does not hold chains 32 to 39 and the scan_ref chain 40"

# Lengths
# Chain 4p+k of the top is chain k of partition u_partp.
plusargs=()
for part in $(seq 0 7); do
  while read -r number _ _ length; do
    plusargs+=("+length$((4 * part + number))=$length")
  done <<< "$part_list"
done
while read -r number _ _ length; do
  plusargs+=("+length$number=$length")
done <<< "$top_list"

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

iverilog -g2012 -o "$out/scan_shift.vvp" -s kedge_esp_scan_tb \
  tests/scan/kedge_esp_scan_tb.v tests/scan/scan_cells.v "${models[@]}" "$part_netlist" "$top_netlist" \
  2> "$out/iverilog.log" || { cat "$out/iverilog.log"; fail "compilation failed"; }

# Shift
set +e
timeout "$time_limit" vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" | tee "$out/scan_shift.log"
status=${PIPESTATUS[0]}
set -e
[ "$status" -ne 124 ] || fail "simulation stopped after the time limit of $time_limit s"
[ "$status" -eq 0 ] || fail "vvp ended with status $status"
tail -n 1 "$out/scan_shift.log" | grep -qx "SCAN SHIFT PASS"
