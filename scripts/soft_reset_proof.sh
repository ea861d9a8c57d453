#!/usr/bin/env bash
# ------------------------------------------------------------------
# soft_reset_proof.sh   Quiet window of the soft-reset requests
# ------------------------------------------------------------------
#
#   soft_reset_proof.sh [--source FILE] [--out DIR]
#
# Exits 0 only when PDR proves, for any request sequence and any chip
# reset after the first cycle, that vd_soft_reset holds its quiet flag
# in every cycle in which the clear is asserted, and in the cycle of
# each rise of the clear or of its arming flop and the three cycles
# after it. scripts/targets/clear_arcs.tcl relies on this when it holds
# the flag at 1. It also proves that the flag is low one cycle after the
# request, outside those windows and the chip reset's.

set -euo pipefail

source_file=rtl/vd_soft_reset.sv
out_dir=build/proof/soft_reset
time_limit=600

fail() {
  echo "PROOF FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --source) source_file=${2:-}; shift 2 ;;
    --out)    out_dir=${2:-}; shift 2 ;;
    *)        fail "unknown argument $1" ;;
  esac
done

for tool in yosys yosys-abc timeout grep sed; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$source_file" ] || fail "$source_file not found"
grep -q 'module\s\+vd_soft_reset\b' "$source_file" || fail "no module vd_soft_reset in $source_file"

mkdir -p "$out_dir"
cp "$source_file" "$out_dir/vd_soft_reset.sv"
echo "source   $source_file"

# ------------------------------------------------------------------
# Monitor
# ------------------------------------------------------------------
# The first cycle holds the chip reset low. Each rise of the arming
# flop or of the clear opens a four-cycle window in which the flag must
# be set, and the flag must also be set in every cycle of the clear.
# Outside those windows, and four cycles after a chip reset, the flag
# must be low in the cycle after one with the request low.
cat > "$out_dir/soft_reset_monitor.sv" <<'EOF'
// Behaviour of the kit flop that holds the flag
module sg13g2_dfrbpq_1 (
  input  logic CLK,
  input  logic RESET_B,
  input  logic D,
  output logic Q
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule

module soft_reset_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic bad
);

  logic       first = 1'b1;
  logic       chip_rst_n;
  logic       clear;
  logic       quiet;
  logic       armed_before = 1'b1;
  logic       clear_before = 1'b1;
  logic       request_before = 1'b1;
  logic       rise;
  logic [2:0] window = 3'd0;
  logic [3:0] reset_window = 4'd0;

  always_ff @(posedge clk) first <= 1'b0;

  assign chip_rst_n = rst_n & ~first;

  vd_soft_reset u_soft (
    .clk     (clk),
    .rst_n   (chip_rst_n),
    .request (request),
    .clear   (clear),
    .quiet   (quiet)
  );

  assign rise = (u_soft.armed & ~armed_before) | (clear & ~clear_before);

  always_ff @(posedge clk) begin
    armed_before <= u_soft.armed;
    clear_before <= clear;
    window       <= {window[1:0], rise};
    reset_window <= {reset_window[2:0], ~chip_rst_n};
    request_before <= request;
  end

  assign bad = ~first & ((~quiet & (clear | rise | (|window)))
             | (quiet & chip_rst_n & ~request_before & ~rise & ~(|window) & ~(|reset_window)));

endmodule
EOF

# ------------------------------------------------------------------
# AIGER build
# ------------------------------------------------------------------
cat > "$out_dir/build.ys" <<EOF
read_slang -j 1 --top soft_reset_monitor vd_soft_reset.sv soft_reset_monitor.sv
hierarchy -top soft_reset_monitor
proc
flatten
opt_clean
async2sync
setundef -undriven -anyseq
opt -full
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map monitor.map monitor.aig
EOF

rc=0
(cd "$out_dir" && timeout "$time_limit" yosys -q -l yosys.log build.ys > /dev/null 2>&1) || rc=$?
[ "$rc" -ne 124 ] || fail "yosys timed out after $time_limit s"
[ "$rc" -eq 0 ] || fail "yosys exited with $rc, see $out_dir/yosys.log"
grep -q 'output 0 0 bad' "$out_dir/monitor.map" || fail "monitor output not in $out_dir/monitor.map"

# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------
rc=0
timeout "$time_limit" yosys-abc -c "read_aiger $out_dir/monitor.aig; print_stats; pdr -T $((time_limit - 60)); write_cex -a $out_dir/cex.txt" \
  > "$out_dir/abc.log" 2>&1 || rc=$?
[ "$rc" -ne 124 ] || fail "pdr timed out after $time_limit s"
[ "$rc" -eq 0 ] || fail "yosys-abc exited with $rc, see $out_dir/abc.log"
sed 's/\x1b\[[0-9;]*m//g' "$out_dir/abc.log" | grep -E 'i/o =|Property|asserted|Invariant|timeout|UNDECIDED' | sed 's/^/abc      /'

if grep -q '^Property proved' "$out_dir/abc.log"; then
  echo "inputs   request and chip reset free after cycle 0"
  echo "PROOF PASS"
  exit 0
fi
grep -q 'was asserted in frame' "$out_dir/abc.log" || fail "pdr gave no verdict, see $out_dir/abc.log"
fail "quiet flag low inside a window or high outside one, counterexample in $out_dir/cex.txt"
