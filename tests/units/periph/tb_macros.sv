module tb_macros;

  logic clk;
  int errors = 0;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // coefficient memory
  logic coef_enable = 1'b0;
  logic coef_write = 1'b0;
  logic [5:0] coef_address = '0;
  logic [255:0] coef_write_data = '0;
  logic [255:0] coef_read_data;

  fde_sram_1p_64x256 u_coef (
    .clk(clk),
    .test_enable(1'b0),
    .enable(coef_enable),
    .write_enable(coef_write),
    .address(coef_address),
    .write_data(coef_write_data),
    .read_data(coef_read_data)
  );

  // spectrum memory
  logic spec_enable = 1'b0;
  logic spec_write = 1'b0;
  logic [6:0] spec_address = '0;
  logic [63:0] spec_write_data = '0;
  logic [63:0] spec_read_data;

  fde_sram_1p_128x64 u_spec (
    .clk(clk),
    .test_enable(1'b0),
    .enable(spec_enable),
    .write_enable(spec_write),
    .address(spec_address),
    .write_data(spec_write_data),
    .read_data(spec_read_data)
  );

  // input buffer
  logic input_write = 1'b0;
  logic [5:0] input_write_address = '0;
  logic [63:0] input_write_data = '0;
  logic [63:0] input_write_mask = '0;
  logic input_read = 1'b0;
  logic [5:0] input_read_address = '0;
  logic [63:0] input_read_data;

  fde_sram_2clk_64x64 u_input (
    .clk(clk),
    .test_enable(1'b0),
    .write_enable(input_write),
    .write_address(input_write_address),
    .write_data(input_write_data),
    .write_mask(input_write_mask),
    .read_enable(input_read),
    .read_address(input_read_address),
    .read_data(input_read_data)
  );

  function automatic logic [255:0] coef_pattern(int address);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32 * i +: 32] = 32'h9e37_79b9 * (address + 1) + 32'h1000_0001 * i;
    end
    return word;
  endfunction

  function automatic logic [63:0] spec_pattern(int address);
    return {32'h5bd1_e995 * (address + 3), 32'hc2b2_ae35 ^ address};
  endfunction

  task automatic check(string what, logic [255:0] seen, logic [255:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("mismatch %s: seen %h expected %h", what, seen, expected);
    end
  endtask

  // drive after the falling edge, so the next rising edge samples
  task automatic next_cycle();
    @(negedge clk);
  endtask

  initial begin
    logic [63:0] held;
    logic [63:0] merged;

    // 64x256: write every word, then read them back
    next_cycle();
    for (int a = 0; a < 64; a++) begin
      coef_enable = 1'b1;
      coef_write = 1'b1;
      coef_address = 6'(a);
      coef_write_data = coef_pattern(a);
      next_cycle();
    end
    coef_write = 1'b0;
    for (int a = 0; a < 64; a++) begin
      coef_address = 6'(a);
      next_cycle();
      check($sformatf("64x256 read %0d", a), coef_read_data, coef_pattern(a));
    end

    // 64x256: a write returns the old word, the next read the new one
    coef_address = 6'd17;
    coef_write = 1'b1;
    coef_write_data = ~coef_pattern(17);
    next_cycle();
    check("64x256 read during write", coef_read_data, coef_pattern(17));
    coef_write = 1'b0;
    next_cycle();
    check("64x256 read after write", coef_read_data, ~coef_pattern(17));

    // 64x256: with ce_in low the output holds and nothing is written
    coef_enable = 1'b0;
    coef_write = 1'b1;
    coef_address = 6'd3;
    coef_write_data = '0;
    next_cycle();
    next_cycle();
    check("64x256 hold", coef_read_data, ~coef_pattern(17));
    coef_enable = 1'b1;
    coef_write = 1'b0;
    next_cycle();
    check("64x256 no write while disabled", coef_read_data, coef_pattern(3));
    coef_enable = 1'b0;

    // 128x64: write every word, read back in reverse
    for (int a = 0; a < 128; a++) begin
      spec_enable = 1'b1;
      spec_write = 1'b1;
      spec_address = 7'(a);
      spec_write_data = spec_pattern(a);
      next_cycle();
    end
    spec_write = 1'b0;
    for (int a = 127; a >= 0; a--) begin
      spec_address = 7'(a);
      next_cycle();
      check($sformatf("128x64 read %0d", a), 256'(spec_read_data), 256'(spec_pattern(a)));
    end

    // 128x64: read during write and hold
    spec_address = 7'd100;
    spec_write = 1'b1;
    spec_write_data = 64'h0123_4567_89ab_cdef;
    next_cycle();
    check("128x64 read during write", 256'(spec_read_data), 256'(spec_pattern(100)));
    spec_enable = 1'b0;
    spec_write = 1'b0;
    spec_address = 7'd5;
    next_cycle();
    check("128x64 hold", 256'(spec_read_data), 256'(spec_pattern(100)));
    spec_enable = 1'b1;
    spec_address = 7'd100;
    next_cycle();
    check("128x64 read after write", 256'(spec_read_data), 256'h0123_4567_89ab_cdef);
    spec_enable = 1'b0;

    // 64x64: full writes
    for (int a = 0; a < 64; a++) begin
      input_write = 1'b1;
      input_write_address = 6'(a);
      input_write_data = spec_pattern(a + 200);
      input_write_mask = '1;
      next_cycle();
    end
    input_write = 1'b0;
    for (int a = 0; a < 64; a++) begin
      input_read = 1'b1;
      input_read_address = 6'(a);
      next_cycle();
      check($sformatf("64x64 read %0d", a), 256'(input_read_data), 256'(spec_pattern(a + 200)));
    end

    // 64x64: masked halves, as the input buffer writes them
    input_write = 1'b1;
    input_write_address = 6'd9;
    input_write_data = 64'haaaa_aaaa_5555_5555;
    input_write_mask = 64'h0000_0000_ffff_ffff;
    input_read = 1'b0;
    next_cycle();
    input_write_data = 64'h1111_2222_3333_4444;
    input_write_mask = 64'hffff_0000_0000_0000;
    next_cycle();
    input_write = 1'b0;
    input_read = 1'b1;
    input_read_address = 6'd9;
    next_cycle();
    held = spec_pattern(209);
    check("64x64 masked write", 256'(input_read_data), 256'({16'h1111, held[47:32], 32'h5555_5555}));

    // 64x64: a read of the word written on the same edge returns the old word
    input_write = 1'b1;
    input_write_address = 6'd40;
    input_write_data = 64'hfeed_f00d_dead_beef;
    input_write_mask = 64'h00ff_00ff_00ff_00ff;
    input_read = 1'b1;
    input_read_address = 6'd40;
    next_cycle();
    check("64x64 read during write", 256'(input_read_data), 256'(spec_pattern(240)));
    input_write = 1'b0;
    next_cycle();
    held = spec_pattern(240);
    merged = (held & 64'hff00_ff00_ff00_ff00) | 64'h00ed_000d_00ad_00ef;
    check("64x64 read after write", 256'(input_read_data), 256'(merged));

    // 64x64: with ren_in low the output holds
    input_read = 1'b0;
    input_read_address = 6'd0;
    next_cycle();
    check("64x64 hold", 256'(input_read_data), 256'(merged));

    if (errors == 0) begin
      $display("PASS tb_macros");
      $finish;
    end else begin
      $display("FAIL tb_macros: %0d mismatches", errors);
      $fatal(1);
    end
  end

endmodule
