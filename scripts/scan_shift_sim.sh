#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift_sim.sh   Staggered-clock shift simulation of every chain
# ------------------------------------------------------------------
#
#   scripts/scan_shift_sim.sh --netlist FILE.v|FILE.odb --chains scan_chains.tsv
#       [--out DIR] [--seed N] [--margin N] [--probe-step N]
#       [--bad-length CHAIN] [--swap A,B]
#
# Run from the repository root. --bad-length tells the bench a chain
# one flop longer than the map says, and --swap reads two chains on each
# other's SCAN_OUT. Either must make the check fail.

set -euo pipefail

check_name="SCAN SHIFT"
source_netlist=
chain_map=
out_dir=build/netsim/scan_shift
seed=1
margin=16
probe_step=1
bad_length=
swap=

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)    source_netlist=$2; shift 2 ;;
    --chains)     chain_map=$2; shift 2 ;;
    --out)        out_dir=$2; shift 2 ;;
    --seed)       seed=$2; shift 2 ;;
    --margin)     margin=$2; shift 2 ;;
    --probe-step) probe_step=$2; shift 2 ;;
    --bad-length) bad_length=$2; shift 2 ;;
    --swap)       swap=$2; shift 2 ;;
    *) echo "$check_name FAIL: unknown argument $1"; exit 2 ;;
  esac
done

source "$(dirname "$0")/netlist_sim_common.sh"

[ -n "$source_netlist" ] || fail "no --netlist given"
[ -n "$chain_map" ] || fail "no --chains given"
need_tools python3 yosys verilator timeout
need_files "$chain_map" tb/scan_shift_tb.sv tb/sg13g2_slgcp_1.v scripts/scan_chain_map.py \
  "$sram_core_model" "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
mkdir -p "$out_dir"
started=$SECONDS

# ------------------------------------------------------------------
# Netlist, map and models
# ------------------------------------------------------------------
netlist_from "$source_netlist"

map_options=(--probe-step "$probe_step")
[ -z "$bad_length" ] || map_options+=(--length-offset "$bad_length:1")
python3 scripts/scan_chain_map.py --map "$chain_map" --netlist "$netlist" "${map_options[@]}" \
  --plusargs "$out_dir/plusargs" --probes "$out_dir/chain_probes.svh" \
  > "$out_dir/chain_map.log" 2>&1 || { cat "$out_dir/chain_map.log"; fail "chain map does not fit the netlist"; }
cat "$out_dir/chain_map.log"

cell_models

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------
verilate scan_shift_tb -I"$out_dir" tb/scan_shift_tb.sv tb/sg13g2_slgcp_1.v "$cells" \
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram_core_model" "$netlist"

plusargs=($(cat "$out_dir/plusargs") +seed="$seed" +margin="$margin")
[ -z "$swap" ] || plusargs+=(+swap="$swap")
run_started=$SECONDS
status=0
timeout 600 "$out_dir/obj/sim" "${plusargs[@]}" > "$out_dir/run.log" 2>&1 || status=$?
run_seconds=$((SECONDS - run_started))
grep -E "^(chain|group|chains|FIGURE|SCAN SHIFT)" "$out_dir/run.log" || true

[ "$status" -eq 0 ] || fail "simulator stopped with status $status (see $out_dir/run.log)"
[ "$(grep -c '^SCAN SHIFT' "$out_dir/run.log")" -eq 1 ] || fail "no single verdict in $out_dir/run.log"

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------
figure() {
  sed -n "s/^FIGURE $1 //p" "$out_dir/run.log"
}
grep -q "^SCAN SHIFT PASS$" "$out_dir/run.log" \
  || fail "$(figure bit_errors) bit errors, $(figure probe_errors) probe errors," \
          "$(figure wrong_gate_edges) wrong gate edges (see $out_dir/run.log)"
lengths=$(sed -n 's/^+length[0-9]*=//p' "$out_dir/plusargs" | sort -n | sed -n '1p;$p' | paste -sd' ')
echo "$check_name PASS: 12 chains of ${lengths/ / to } flops on $(basename "$netlist"), $(figure shifts) shifts a group," \
     "$(figure bits_compared) bits compared, $(figure probe_positions) flop positions probed" \
     "after each of the last $(figure probe_rounds) shifts," \
     "build ${build_seconds} s, run ${run_seconds} s, total $((SECONDS - started)) s"
