#!/usr/bin/env bash
# ------------------------------------------------------------------
# frequency_loop_equiv.sh   Port equivalence of two frequency loops
# ------------------------------------------------------------------
#
#   frequency_loop_equiv.sh --old FILE --new FILE [--out DIR]
#
# Exits 0 only when PDR proves that the two vd_frequency_loop sources
# drive carr_freq and loop_integ identically in every cycle from reset.

set -euo pipefail

old_file=
new_file=
out_dir=build/equiv/frequency_loop

fail() {
  echo "EQUIV FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --old) old_file=${2:-}; shift 2 ;;
    --new) new_file=${2:-}; shift 2 ;;
    --out) out_dir=${2:-}; shift 2 ;;
    *)     fail "unknown argument $1" ;;
  esac
done

# ------------------------------------------------------------------
# Tools and files
# ------------------------------------------------------------------
for tool in yosys yosys-abc yosys-witness timeout awk sed; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

[ -n "$old_file" ] || fail "--old missing"
[ -n "$new_file" ] || fail "--new missing"
[ -f "$old_file" ] || fail "$old_file not found"
[ -f "$new_file" ] || fail "$new_file not found"

mkdir -p "$out_dir"

# Parameters of u_frequency_loop (veneer_core NUM_CH, vd_product_unit CH_BITS)
num_ch=6
ch_bits=3
time_limit=2400

echo "old      $old_file"
echo "new      $new_file"
echo "NUM_CH   $num_ch"
echo "CH_BITS  $ch_bits"

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
# Both versions are read in one session, so each copy gets its own
# module name.
sed -E 's/^(\s*module\s+)vd_frequency_loop\b/\1loop_old/' "$old_file" > "$out_dir/loop_old.sv"
sed -E 's/^(\s*module\s+)vd_frequency_loop\b/\1loop_new/' "$new_file" > "$out_dir/loop_new.sv"
grep -q 'module\s\+loop_old\b' "$out_dir/loop_old.sv" || fail "no module vd_frequency_loop in $old_file"
grep -q 'module\s\+loop_new\b' "$out_dir/loop_new.sv" || fail "no module vd_frequency_loop in $new_file"

# ------------------------------------------------------------------
# Miter
# ------------------------------------------------------------------
# The first cycle holds both resets of both copies low, so every run
# starts from the reset state. After that rst_n and chip_rst_n are free.
cat > "$out_dir/loop_miter.sv" <<'EOF'
module loop_miter #(
  parameter int NUM_CH  = 6,
  parameter int CH_BITS = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               chip_rst_n,
  input  logic               update,
  input  logic [CH_BITS-1:0] update_channel,
  input  logic               update_negative,
  input  logic [23:0]        update_imag,
  input  logic [4:0]         update_kp,
  input  logic [4:0]         update_ki,
  input  logic [NUM_CH-1:0]  freq_wr,
  input  logic [31:0]        freq_wdata,
  output logic               mismatch
);

  logic              first = 1'b1;
  logic              loop_rst_n;
  logic              chip_loop_rst_n;
  logic [31:0]       old_freq  [NUM_CH];
  logic [31:0]       old_integ [NUM_CH];
  logic [31:0]       new_freq  [NUM_CH];
  logic [31:0]       new_integ [NUM_CH];
  logic [NUM_CH-1:0] differ;

  always_ff @(posedge clk) first <= 1'b0;

  assign loop_rst_n      = rst_n & ~first;
  assign chip_loop_rst_n = chip_rst_n & ~first;

  loop_old #(.NUM_CH(NUM_CH), .CH_BITS(CH_BITS)) u_old (
    .clk             (clk),
    .rst_n           (loop_rst_n),
    .chip_rst_n      (chip_loop_rst_n),
    .update          (update),
    .update_channel  (update_channel),
    .update_negative (update_negative),
    .update_imag     (update_imag),
    .update_kp       (update_kp),
    .update_ki       (update_ki),
    .freq_wr         (freq_wr),
    .freq_wdata      (freq_wdata),
    .carr_freq       (old_freq),
    .loop_integ      (old_integ)
  );

  loop_new #(.NUM_CH(NUM_CH), .CH_BITS(CH_BITS)) u_new (
    .clk             (clk),
    .rst_n           (loop_rst_n),
    .chip_rst_n      (chip_loop_rst_n),
    .update          (update),
    .update_channel  (update_channel),
    .update_negative (update_negative),
    .update_imag     (update_imag),
    .update_kp       (update_kp),
    .update_ki       (update_ki),
    .freq_wr         (freq_wr),
    .freq_wdata      (freq_wdata),
    .carr_freq       (new_freq),
    .loop_integ      (new_integ)
  );

  for (genvar c = 0; c < NUM_CH; c++) begin : g_compare
    assign differ[c] = (old_freq[c] != new_freq[c]) | (old_integ[c] != new_integ[c]);
  end

  assign mismatch = |differ;

endmodule
EOF

# ------------------------------------------------------------------
# AIGER build
# ------------------------------------------------------------------
# Undefined values, including the reads of channels 6 and 7 past the
# ends of the arrays, become free inputs that differ between the two
# copies. Every flip-flop of both copies has an asynchronous reset and
# the first cycle asserts it, so the zero initial value is overwritten.
cat > "$out_dir/build.ys" <<EOF
read_slang -j 1 -G NUM_CH=$num_ch -G CH_BITS=$ch_bits --top loop_miter loop_old.sv loop_new.sv loop_miter.sv
hierarchy -top loop_miter
proc
flatten
opt_clean
async2sync
setundef -undriven -anyseq
setundef -zero -init
opt -full
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_rtlil miter.il
write_aiger -zinit -map miter.map -ywmap miter.ywb miter.aig
EOF

echo
echo "build    yosys $out_dir/build.ys"
start=$SECONDS
rc=0
(cd "$out_dir" && timeout "$time_limit" yosys -q -l yosys.log build.ys > /dev/null 2>&1) || rc=$?
[ "$rc" -ne 124 ] || fail "yosys timed out after $time_limit s"
[ "$rc" -eq 0 ] || fail "yosys exited with $rc, see $out_dir/yosys.log"
echo "build    $((SECONDS - start)) s"

# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------
echo "engine   yosys-abc pdr"
start=$SECONDS
rc=0
timeout "$time_limit" yosys-abc -c "read_aiger $out_dir/miter.aig; print_stats; pdr -T $((time_limit - 60)); write_cex -a $out_dir/cex.txt" \
  > "$out_dir/abc.log" 2>&1 || rc=$?
elapsed=$((SECONDS - start))
[ "$rc" -ne 124 ] || fail "pdr timed out after $time_limit s"
[ "$rc" -eq 0 ] || fail "yosys-abc exited with $rc, see $out_dir/abc.log"

sed 's/\x1b\[[0-9;]*m//g' "$out_dir/abc.log" | grep -E 'i/o =|Property|asserted|Invariant|timeout|UNDECIDED' | sed 's/^/abc      /'
echo "proof    $elapsed s"

if grep -q '^Property proved' "$out_dir/abc.log"; then
  echo "inputs   no assumption (resets free after cycle 0, every channel number 0 to 7 allowed)"
  echo "EQUIV PASS"
  exit 0
fi
grep -q 'was asserted in frame' "$out_dir/abc.log" || fail "pdr gave no verdict, see $out_dir/abc.log"

# ------------------------------------------------------------------
# Counterexample
# ------------------------------------------------------------------
# ABC writes the trace without the AIGER witness header. PDR reports
# the length of its trace, which can run past the first mismatch, so
# the cycle is taken from the replay in yosys sim.
length=$(grep -o 'asserted in frame [0-9]*' "$out_dir/abc.log" | awk '{print $4}')
{ printf '1\nb0\n'; grep -v '^#' "$out_dir/cex.txt"; echo .; } > "$out_dir/cex.aiw"

echo
echo "cycle  rst_n  chip_rst_n  update  update_channel  freq_wr"
awk '
  FNR == NR {
    if ($1 == "input") { position[$4, $3] = $2 + 1; width[$4] = $3 + 1 }
    next
  }
  FNR >= 4 && /^[01]+$/ {
    row = sprintf("%5d", FNR - 4)
    count = split("rst_n chip_rst_n update update_channel freq_wr", names, " ")
    for (n = 1; n <= count; n++) {
      name = names[n]
      value = 0
      bits = ""
      for (bit = width[name] - 1; bit >= 0; bit--) {
        digit = substr($0, position[name, bit], 1)
        value = value * 2 + digit
        bits = bits digit
      }
      if (name == "freq_wr")
        value = bits
      row = row sprintf("  %" length(name) "s", value)
    }
    print row
  }
' "$out_dir/miter.map" "$out_dir/cex.aiw"

rc=0
(cd "$out_dir" \
  && yosys-witness aiw2yw cex.aiw miter.ywb cex.yw \
  && timeout "$time_limit" yosys -q -l replay.log \
       -p "read_rtlil miter.il; sim -r cex.yw -scope loop_miter -vcd cex.vcd") \
  > /dev/null 2>&1 || rc=$?
[ "$rc" -eq 0 ] || fail "replay of the counterexample failed, see $out_dir/replay.log"

# yosys sim steps the trace in 10 time units per cycle
first_mismatch=$(awk '
  $1 == "$var" && $5 == "mismatch" { mismatch = $4 }
  $1 == "$var" && $5 == "differ"   { differ = $4 }
  /^#/ { time = substr($0, 2) }
  $2 == differ { channels = substr($1, 2) }
  $2 == mismatch && $1 == "b1" { print time / 10, channels; exit }
' "$out_dir/cex.vcd")
[ -n "$first_mismatch" ] || fail "no mismatch in the replay of the pdr trace, see $out_dir/cex.vcd"
read -r cycle channels <<< "$first_mismatch"

echo
echo "trace    $((length + 1)) cycles, $out_dir/cex.vcd"
echo "differ   cycle $cycle, channel mask $channels"
fail "outputs differ in cycle $cycle after reset"
