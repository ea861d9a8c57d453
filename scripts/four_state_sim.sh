#!/usr/bin/env bash
# ------------------------------------------------------------------
# four_state_sim.sh   Icarus check: no unknown control output
# ------------------------------------------------------------------
#
#   scripts/four_state_sim.sh [--rtl DIR] [--out DIR] [--bad noreset|undriven]
#
# Run from the repository root. Exits 0 only when the simulation ran to
# its end and IRQ, TPULSE, SPI_MISO and SCAN_OUT were 0 or 1 at every
# core clock edge after reset had acted. --bad breaks the stimulus on
# purpose (no RST_N pulse, or RST_N left floating), and the check must
# then fail.

set -euo pipefail

rtl_dir=rtl
out_dir=build/bench/four_state
bad=none

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    --bad) bad=$2; shift 2 ;;
    *) echo "FOUR-STATE FAIL: unknown argument $1"; exit 2 ;;
  esac
done

# ------------------------------------------------------------------
# Tools and files
# ------------------------------------------------------------------
fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$pdk/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
liberty=$pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for file in "${models[@]}" "$liberty"; do
  [ -f "$file" ] || fail "kit model $file missing"
done

shopt -s nullglob
sources=("$rtl_dir"/*.sv)
[ ${#sources[@]} -gt 0 ] || fail "no RTL in $rtl_dir"
[ -f "$rtl_dir/veneer_core.sv" ] || fail "$rtl_dir/veneer_core.sv missing"

case "$bad" in
  none)     defines=() ;;
  noreset)  defines=(-DNO_RESET) ;;
  undriven) defines=(-DRESET_FLOATING) ;;
  *)        fail "unknown --bad $bad" ;;
esac

mkdir -p "$out_dir"

# ------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------
# Every input is driven to a defined value from time 0. After RST_N the
# host releases both soft resets, enables channel 0 with the time pulse
# and every interrupt source, lets samples run for three 64-chip epochs
# and reads ID back.
cat > "$out_dir/four_state_tb.v" <<'EOF'
`timescale 1ns/1ps
module four_state_tb;
  reg         CLK       = 1'b0;
  reg         SAMP_CLK  = 1'b0;
  reg  [3:0]  SAMP_I    = 4'd0;
  reg  [3:0]  SAMP_Q    = 4'd0;
  reg         SPI_SCK   = 1'b0;
  reg         SPI_CS_N  = 1'b1;
  reg         SPI_MOSI  = 1'b0;
  reg         TEST_CLK  = 1'b0;
  reg         SCAN_EN   = 1'b0;
  reg         TEST_MODE = 1'b0;
  reg  [11:0] SCAN_IN   = 12'd0;
  wire        SPI_MISO;
  wire        IRQ;
  wire        TPULSE;
  wire [11:0] SCAN_OUT;
`ifdef RESET_FLOATING
  wire        RST_N;
`elsif NO_RESET
  reg         RST_N     = 1'b1;
`else
  reg         RST_N     = 1'b1;
`endif

  veneer_core dut (
    .CLK (CLK), .RST_N (RST_N), .SAMP_CLK (SAMP_CLK), .SAMP_I (SAMP_I), .SAMP_Q (SAMP_Q),
    .SPI_SCK (SPI_SCK), .SPI_CS_N (SPI_CS_N), .SPI_MOSI (SPI_MOSI), .SPI_MISO (SPI_MISO),
    .IRQ (IRQ), .TPULSE (TPULSE), .TEST_CLK (TEST_CLK), .SCAN_EN (SCAN_EN),
    .TEST_MODE (TEST_MODE), .SCAN_IN (SCAN_IN), .SCAN_OUT (SCAN_OUT)
  );

  always #3.65 CLK = ~CLK;
  always #8.145 SAMP_CLK = ~SAMP_CLK;

  integer seed = 7;
  always @(posedge SAMP_CLK) begin
    #4.0;
    SAMP_I = $random(seed);
    SAMP_Q = $random(seed);
  end

  // control outputs, every core clock edge once reset has acted
  reg     checking = 1'b0;
  integer unknown  = 0;
  integer edges    = 0;
  always @(posedge CLK) begin
    if (checking) begin
      edges = edges + 1;
      if (^{IRQ, TPULSE, SPI_MISO, SCAN_OUT} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("unknown at %0.1f ns: IRQ %b TPULSE %b SPI_MISO %b SCAN_OUT %b",
                   $realtime, IRQ, TPULSE, SPI_MISO, SCAN_OUT);
      end
    end
  end

  // SPI mode 0 frame of one word
  reg [31:0] read_word;
  task frame(input [7:0] command, input [15:0] address, input [31:0] data);
    reg [63:0] bits;
    integer    b;
    integer    total;
    begin
      total = (command == 8'h03) ? 64 : 56;
      bits = (command == 8'h03) ? {command, address, 8'd0, 32'd0} : {command, address, data, 8'd0};
      SPI_CS_N = 1'b0;
      SPI_MOSI = bits[63];
      #30.0;
      for (b = 0; b < total; b = b + 1) begin
        if (b >= 32) read_word = {read_word[30:0], SPI_MISO};
        SPI_SCK = 1'b1;
        #10.0;
        if (b + 1 < total) SPI_MOSI = bits[62 - b];
        #15.0;
        SPI_SCK = 1'b0;
        #25.0;
      end
      SPI_CS_N = 1'b1;
      SPI_MOSI = 1'b0;
      #100.0;
    end
  endtask

  initial begin
    // RST_N falls after time 0, so every asynchronous reset sees an edge
`ifndef RESET_FLOATING
`ifndef NO_RESET
    #5.0;
    RST_N = 1'b0;
    #200.0;
    RST_N = 1'b1;
`endif
`endif
    #300.0;
    checking = 1'b1;
    frame(8'h02, 16'h0001, 32'h0000_0000);
    frame(8'h02, 16'h0004, 32'hFFFF_FF07);
    frame(8'h02, 16'h0009, 32'd64);
    frame(8'h02, 16'h000A, 32'h0002_0100);
    frame(8'h02, 16'h0002, 32'h0000_0001);
    #18000.0;
    frame(8'h03, 16'h0000, 32'd0);
    $display("ID read %h, %0d edges checked, %0d with an unknown output", read_word, edges, unknown);
    if (unknown == 0 && read_word[31:8] == 24'h564401)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end
endmodule
EOF

# ------------------------------------------------------------------
# Elaborate, build and run
# ------------------------------------------------------------------
# Icarus cannot read some SystemVerilog of the RTL (unpacked array
# ports and parameters), so the RTL is elaborated by yosys first and
# written back as plain Verilog, without its assertions. Its muxes pass
# an unknown select on as unknown, which is stricter than an RTL if
# statement.
cat > "$out_dir/elaborate.ys" <<EOF
read_liberty -lib $liberty
read_verilog -lib -DFUNCTIONAL ${models[0]} ${models[1]}
read_slang -DFUNCTIONAL --ignore-assertions --top veneer_core ${sources[*]}
hierarchy -top veneer_core
proc
bwmuxmap
opt_clean
write_verilog -noattr $out_dir/veneer_core_elab.v
EOF
yosys -q -l "$out_dir/elaborate.log" -s "$out_dir/elaborate.ys" > /dev/null 2>&1 \
  || fail "yosys could not elaborate veneer_core (see $out_dir/elaborate.log)"

if ! iverilog -g2012 -gspecify -DFUNCTIONAL "${defines[@]}" -s four_state_tb \
     -o "$out_dir/four_state.vvp" "$out_dir/four_state_tb.v" "$out_dir/veneer_core_elab.v" \
     "${models[@]}" > "$out_dir/build.log" 2>&1; then
  grep -i "error" "$out_dir/build.log" | head -20
  fail "iverilog could not build the design (see $out_dir/build.log)"
fi

vvp -n "$out_dir/four_state.vvp" > "$out_dir/run.log" 2>&1 || true
grep -v "warning" "$out_dir/run.log" | tail -12

grep -q "^FOUR-STATE PASS$" "$out_dir/run.log" || fail "see $out_dir/run.log"
echo "FOUR-STATE PASS: no unknown control output after reset"
