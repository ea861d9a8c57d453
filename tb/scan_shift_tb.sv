// ------------------------------------------------------------------
// scan_shift_tb.sv   Staggered-clock shift through every scan chain
// ------------------------------------------------------------------
`timescale 1ns/1ps

// The netlist runs with zero-delay cells, so every flop of a group must
// see its clock edge in the same scheduling pass, ahead of any flop's
// update. Buffers, inverters, muxes and clock gates on the tree are
// continuous logic, which Verilator settles from TEST_CLK before it runs
// the flops that the edge triggers, and the gate's latch is closed
// while CLK is high. A flop that took a neighbour's new value would
// shorten its chain, which the compare and the probes below catch.

module scan_shift_tb;

  localparam int  CHAINS       = 12;
  localparam int  GROUPS       = 4;
  localparam int  PER_GROUP    = CHAINS / GROUPS;
  localparam int  MAX_SHIFTS   = 8192;
  localparam int  PROBE_ROUNDS = 16;
  localparam real TEST_NS      = 10.0;
  localparam real RESET_NS     = 50.0;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic        CLK       = 1'b0;
  logic        RST_N     = 1'b1;
  logic        SAMP_CLK  = 1'b0;
  logic [3:0]  SAMP_I    = 4'd0;
  logic [3:0]  SAMP_Q    = 4'd0;
  logic        SPI_SCK   = 1'b0;
  logic        SPI_CS_N  = 1'b1;
  logic        SPI_MOSI  = 1'b0;
  wire         SPI_MISO;
  wire         IRQ;
  wire         TPULSE;
  logic        TEST_CLK  = 1'b0;
  logic        SCAN_EN   = 1'b0;
  logic        TEST_MODE = 1'b0;
  logic [11:0] SCAN_IN   = 12'd0;
  wire  [11:0] SCAN_OUT;

  veneer_core dut (.*);

  // ----------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------
  int length  [CHAINS];
  int observe [CHAINS];
  int margin = 16;
  int seed   = 1;
  int shifts;

  bit load [CHAINS][MAX_SHIFTS];

  // ----------------------------------------------------------------
  // Group gate edges
  // ----------------------------------------------------------------
  // Rising TEST_CLK edge n of a shift must clock group n mod 4 alone.
  // The edge number advances on the falling edge, so it is stable at
  // every gate output edge.
  bit shifting    = 1'b0;
  int edge_number = 0;
  int gate_edges  [GROUPS];
  int wrong_edges = 0;

  task automatic gate_edge(input int group);
    if (!shifting) begin
      return;
    end
    gate_edges[group]++;
    if (edge_number % GROUPS != group) begin
      wrong_edges++;
      if (wrong_edges <= 10)
        $display("group %0d clocked on TEST_CLK edge %0d", group, edge_number);
    end
  endtask

  always @(posedge dut.\u_clock_root/u_group_gate0/u_cell .GCLK) gate_edge(0);
  always @(posedge dut.\u_clock_root/u_group_gate1/u_cell .GCLK) gate_edge(1);
  always @(posedge dut.\u_clock_root/u_group_gate2/u_cell .GCLK) gate_edge(2);
  always @(posedge dut.\u_clock_root/u_group_gate3/u_cell .GCLK) gate_edge(3);

  // ----------------------------------------------------------------
  // Compare
  // ----------------------------------------------------------------
  int done     [GROUPS];
  int compared [CHAINS];
  int errors   [CHAINS];
  int first_bad[CHAINS];

  // The chain's last flop holds the bit loaded length shifts earlier
  task automatic sample_group(input int group);
    int  chain;
    int  index;
    bit  seen;
    for (int i = 0; i < PER_GROUP; i++) begin
      chain = group * PER_GROUP + i;
      index = done[group] - length[chain];
      if (index < 0) begin
        continue;
      end
      seen = SCAN_OUT[observe[chain]];
      compared[chain]++;
      if (seen != load[chain][index]) begin
        errors[chain]++;
        if (first_bad[chain] < 0)
          first_bad[chain] = done[group];
      end
    end
  endtask

  task automatic drive_group(input int group);
    int chain;
    for (int i = 0; i < PER_GROUP; i++) begin
      chain = group * PER_GROUP + i;
      SCAN_IN[chain] = load[chain][done[group]];
    end
  endtask

  // ----------------------------------------------------------------
  // Flops at their mapped positions
  // ----------------------------------------------------------------
  // After shift k, position p of a chain holds the bit loaded at shift
  // k - 1 - p. The probe list is generated from the chain map, so this
  // checks the map's order as well as its lengths. A single look would
  // miss two swapped positions that happen to hold equal bits, so every
  // position is read after each of the last PROBE_ROUNDS shifts.
  int probes_checked = 0;
  int probe_errors   = 0;

  task automatic probe(input int chain, input int position, input bit value);
    int index;
    index = done[chain / PER_GROUP] - 1 - position;
    probes_checked++;
    if (index < 0 || value != load[chain][index]) begin
      probe_errors++;
      if (probe_errors <= 10)
        $display("chain %0d position %0d does not hold the bit loaded %0d shifts earlier",
                 chain, position, position + 1);
    end
  endtask

  `include "chain_probes.svh"

  // ----------------------------------------------------------------
  // Settings from plusargs
  // ----------------------------------------------------------------
  task automatic read_settings(output bit ok);
    string swap;
    int    a;
    int    b;
    int    value;
    int    longest = 0;
    ok = 1'b1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("margin=%d", margin));
    for (int c = 0; c < CHAINS; c++) begin
      observe[c]   = c;
      first_bad[c] = -1;
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", c), value));
      length[c] = value;
      if (value < 1) begin
        $display("no length given for chain %0d", c);
        ok = 1'b0;
      end
      if (length[c] > longest)
        longest = length[c];
    end
    if ($value$plusargs("swap=%s", swap)) begin
      if ($sscanf(swap, "%d,%d", a, b) != 2 || a < 0 || b < 0 || a >= CHAINS || b >= CHAINS) begin
        $display("cannot read swap=%s", swap);
        ok = 1'b0;
      end else begin
        observe[a] = b;
        observe[b] = a;
        $display("chains %0d and %0d observed on each other's SCAN_OUT", a, b);
      end
    end
    shifts = 2 * longest + margin;
    if (margin < PROBE_ROUNDS) begin
      $display("margin %0d is below the %0d probe rounds", margin, PROBE_ROUNDS);
      ok = 1'b0;
    end
    if (shifts + 1 > MAX_SHIFTS) begin
      $display("%0d shifts exceed the bench's %0d", shifts, MAX_SHIFTS);
      ok = 1'b0;
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  initial begin
    bit ok;
    int total_compared = 0;
    int total_errors   = 0;
    int shortest_compare;

    read_settings(ok);
    if (!ok) begin
      $display("SCAN SHIFT FAIL: bad settings");
      $finish;
    end
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k <= shifts; k++)
        load[c][k] = 1'($urandom);

    // Test mode, every reset bypassed to RST_N, then RST_N held high
    TEST_MODE = 1'b1;
    #(RESET_NS);
    RST_N = 1'b0;
    #(RESET_NS);
    RST_N = 1'b1;
    #(RESET_NS);

    for (int c = 0; c < CHAINS; c++)
      SCAN_IN[c] = load[c][0];
    SCAN_EN = 1'b1;
    #(2 * TEST_NS);

    // Each group's SCAN_IN changes half a period after its edge, and
    // its SCAN_OUT is read half a period before its next edge.
    shifting = 1'b1;
    for (int n = 0; n < GROUPS * shifts; n++) begin
      TEST_CLK = 1'b1;
      #(TEST_NS / 2);
      TEST_CLK = 1'b0;
      edge_number++;
      done[n % GROUPS]++;
      drive_group(n % GROUPS);
      sample_group((n + 1) % GROUPS);
      if (n % GROUPS == GROUPS - 1 && n / GROUPS >= shifts - PROBE_ROUNDS)
        check_probes();
      #(TEST_NS / 2);
    end
    shifting = 1'b0;
    for (int g = 0; g < GROUPS; g++)
      sample_group(g);

    SCAN_EN = 1'b0;
    #(2 * TEST_NS);
    TEST_MODE = 1'b0;

    // ----------------------------------------------------------------
    // Report
    // ----------------------------------------------------------------
    shortest_compare = shifts;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0)
        $display("chain %2d  group %0d  length %4d  out %2d  compared %5d  errors %5d",
                 c, c / PER_GROUP, length[c], observe[c], compared[c], errors[c]);
      else
        $display("chain %2d  group %0d  length %4d  out %2d  compared %5d  errors %5d  first at shift %0d",
                 c, c / PER_GROUP, length[c], observe[c], compared[c], errors[c], first_bad[c]);
      total_compared += compared[c];
      total_errors   += errors[c];
      if (compared[c] < shortest_compare)
        shortest_compare = compared[c];
    end
    for (int g = 0; g < GROUPS; g++)
      $display("group %0d  gate edges %0d of %0d", g, gate_edges[g], shifts);
    $display("FIGURE shifts %0d", shifts);
    $display("FIGURE bits_compared %0d", total_compared);
    $display("FIGURE bit_errors %0d", total_errors);
    $display("FIGURE wrong_gate_edges %0d", wrong_edges);
    $display("FIGURE probes_checked %0d", probes_checked);
    $display("FIGURE probe_positions %0d", probes_checked / PROBE_ROUNDS);
    $display("FIGURE probe_rounds %0d", PROBE_ROUNDS);
    $display("FIGURE probe_errors %0d", probe_errors);

    ok = (total_errors == 0) && (wrong_edges == 0) && (shortest_compare > margin)
         && (probes_checked >= 2 * CHAINS * PROBE_ROUNDS) && (probe_errors == 0);
    for (int g = 0; g < GROUPS; g++)
      if (gate_edges[g] != shifts)
        ok = 1'b0;
    if (ok)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

  // ----------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------
  initial begin
    #(1ms);
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
