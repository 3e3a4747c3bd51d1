// Clock gate model bench

`timescale 1ns/10ps

module reset_xcheck_icg_tb;

  reg clk = 1'b0;
  reg data = 1'b0;
  reg scan_enable = 1'b0;
  always #0.5 clk = ~clk;

  // Enable register of each flavour, as the netlist builds it
  wire [2:0] enable_n;
  wire [2:0] enable;
  DFFHQNx1_ASAP7_75t_R flop_r (.CLK(clk), .D(data), .QN(enable_n[0]));
  DFFHQNx1_ASAP7_75t_L flop_l (.CLK(clk), .D(data), .QN(enable_n[1]));
  DFFHQNx1_ASAP7_75t_SL flop_sl (.CLK(clk), .D(data), .QN(enable_n[2]));
  INVx1_ASAP7_75t_R inv_r (.A(enable_n[0]), .Y(enable[0]));
  INVx1_ASAP7_75t_L inv_l (.A(enable_n[1]), .Y(enable[1]));
  INVx1_ASAP7_75t_SL inv_sl (.A(enable_n[2]), .Y(enable[2]));

  // Late clock: the gate sees the edge four zero-delay buffers after the enable register
  wire [3:0] late_clk;
  BUFx2_ASAP7_75t_R late_0 (.A(clk), .Y(late_clk[0]));
  BUFx2_ASAP7_75t_R late_1 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_R late_2 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_R late_3 (.A(late_clk[2]), .Y(late_clk[3]));

  // Gates on the direct and the late clock
  wire [5:0] gated;
  ICGx1_ASAP7_75t_R icg_r (.CLK(clk), .ENA(enable[0]), .SE(scan_enable), .GCLK(gated[0]));
  ICGx1_ASAP7_75t_L icg_l (.CLK(clk), .ENA(enable[1]), .SE(scan_enable), .GCLK(gated[1]));
  ICGx1_ASAP7_75t_SL icg_sl (.CLK(clk), .ENA(enable[2]), .SE(scan_enable), .GCLK(gated[2]));
  ICGx1_ASAP7_75t_R icg_r_late (.CLK(late_clk[3]), .ENA(enable[0]), .SE(scan_enable), .GCLK(gated[3]));
  ICGx1_ASAP7_75t_L icg_l_late (.CLK(late_clk[3]), .ENA(enable[1]), .SE(scan_enable), .GCLK(gated[4]));
  ICGx1_ASAP7_75t_SL icg_sl_late (.CLK(late_clk[3]), .ENA(enable[2]), .SE(scan_enable), .GCLK(gated[5]));

  // Count the rising edges of every gated clock once the enable register is known
  reg counting = 1'b0;
  integer pulses [0:5];
  integer gate;
  initial for (gate = 0; gate < 6; gate = gate + 1) pulses[gate] = 0;
  always @(posedge gated[0]) if (counting) pulses[0] = pulses[0] + 1;
  always @(posedge gated[1]) if (counting) pulses[1] = pulses[1] + 1;
  always @(posedge gated[2]) if (counting) pulses[2] = pulses[2] + 1;
  always @(posedge gated[3]) if (counting) pulses[3] = pulses[3] + 1;
  always @(posedge gated[4]) if (counting) pulses[4] = pulses[4] + 1;
  always @(posedge gated[5]) if (counting) pulses[5] = pulses[5] + 1;

  // Enable pattern, one bit a cycle, then all ones with the test enable
  localparam CYCLES = 40;
  reg [CYCLES-1:0] pattern = 40'b1101_0011_1000_1011_0110_0101_1100_0111_1001_0110;
  integer edge_count = 0;
  integer expected = 0;
  integer errors = 0;

  always @(negedge clk) begin
    data <= (edge_count < CYCLES) ? pattern[edge_count] : 1'b0;
    scan_enable <= edge_count >= CYCLES + 4;
    counting <= edge_count >= 2;
  end

  // A pulse at edge n follows the bit that the enable register took at edge n - 1
  reg last_taken = 1'b0;
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    #0.1;
    if (edge_count > 2 && (last_taken === 1'b1 || scan_enable))
      expected = expected + 1;
    for (gate = 0; gate < 6; gate = gate + 1)
      if (edge_count > 2 && gated[gate] !== ((last_taken === 1'b1) || scan_enable)) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("icg: gate %0d high phase is %b at edge %0d, expected %b", gate, gated[gate], edge_count,
                   (last_taken === 1'b1) || scan_enable);
      end
    last_taken = data;
  end

  // No gated clock may be high in the low phase
  integer low_gate;
  always @(negedge clk) begin
    #0.1;
    for (low_gate = 0; low_gate < 6; low_gate = low_gate + 1)
      if (gated[low_gate] !== 1'b0) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("icg: gate %0d is %b in the low phase at %0.1f ns", low_gate, gated[low_gate], $realtime);
      end
  end

  initial begin
    repeat (CYCLES + 12) @(posedge clk);
    #0.2;
    for (gate = 0; gate < 6; gate = gate + 1)
      if (pulses[gate] != expected) begin
        errors = errors + 1;
        $display("icg: gate %0d gave %0d pulses, expected %0d", gate, pulses[gate], expected);
      end
    $display("icg: %0d edges, %0d pulses expected on each of 6 gates, %0d errors", edge_count, expected, errors);
    if (errors == 0)
      $display("ICG PASS");
    else
      $display("ICG FAIL");
    $finish;
  end

endmodule
