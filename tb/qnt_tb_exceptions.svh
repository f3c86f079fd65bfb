// Checks behind the functional timing exceptions

  // check the functional mode's held pins
  always @(posedge clk) begin : functional_mode_check
    if (scan_en !== 1'b0) begin
      mismatch("scan_en is not 0 in a functional run");
    end
    if (test_mode !== 1'b0) begin
      mismatch("test_mode is not 0 in a functional run");
    end
  end

  // Toggle the scan inputs in every functional run. The functional constraints
  // cut every path from them, which holds only while no flop takes its scan
  // input, so a netlist with stitched chains must still match the model.
  logic [16:0] scan_noise = 17'h1ACE5;

  always @(negedge clk) begin : scan_noise_core
    scan_noise = {scan_noise[15:0], scan_noise[16] ^ scan_noise[13]};
    scan_in = scan_noise[15:0];
  end

  always @(negedge ring_clk) begin : scan_noise_ring
    scan_in_ring = scan_noise[16];
  end
