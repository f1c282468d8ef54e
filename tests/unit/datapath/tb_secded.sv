// SEC-DED code testbench

module tb_secded;
  import secded_pkg::*;

  int errors = 0;
  int checks = 0;
  logic [7:0] reference_column [64];

  // Build the reference columns from the code definition
  task automatic build_reference();
    int count = 0;
    for (int value = 0; value < 256 && count < 56; value++) begin
      if ($countones(value) == 3) begin
        reference_column[count] = 8'(value);
        count++;
      end
    end
    for (int value = 0; value < 256 && count < 64; value++) begin
      if ($countones(value) == 5) begin
        reference_column[count] = 8'(value);
        count++;
      end
    end
  endtask

  // Encode one check bit at a time as the even parity of its data bits
  function automatic logic [7:0] reference_encode(logic [63:0] data);
    logic [7:0] check = '0;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 64; i++) begin
        if (reference_column[i][j]) begin
          check[j] ^= data[i];
        end
      end
    end
    return check;
  endfunction

  task automatic expect_equal(string what, logic [63:0] actual, logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR %s: got %h, expected %h", what, actual, expected);
      end
    end
  endtask

  // Decode a word with flipped bits
  task automatic check_word(logic [63:0] data, logic [71:0] flips, int flipped);
    logic [71:0] word;
    logic [7:0]  syndrome;
    word     = {secded_encode(data), data} ^ flips;
    syndrome = secded_syndrome(word);
    if (flipped == 0) begin
      expect_equal("clean syndrome", 64'(syndrome), 64'd0);
      expect_equal("clean flag", 64'(secded_uncorrectable(syndrome)), 64'd0);
    end else if (flipped == 1) begin
      expect_equal("single correction", secded_correct(word[63:0], syndrome), data);
      expect_equal("single flag", 64'(secded_uncorrectable(syndrome)), 64'd0);
    end else begin
      expect_equal("double flag", 64'(secded_uncorrectable(syndrome)), 64'd1);
    end
  endtask

  initial begin
    logic [63:0] data;

    build_reference();

    // Compare the column table and encoder
    $display("checking the parity-check columns and encoder");
    for (int i = 0; i < 64; i++) begin
      expect_equal($sformatf("column %0d", i), 64'(H_COLUMNS[i]), 64'(reference_column[i]));
      expect_equal($sformatf("encode of bit %0d", i), 64'(secded_encode(64'd1 << i)), 64'(reference_column[i]));
    end
    expect_equal("first weight-5 column", 64'(H_COLUMNS[56]), 64'h1f);
    for (int n = 0; n < 2000; n++) begin
      data = {$urandom, $urandom};
      expect_equal("encode", 64'(secded_encode(data)), 64'(reference_encode(data)));
    end

    // Sweep single errors over every bit
    $display("checking single-bit errors in data and check bits");
    for (int n = 0; n < 50; n++) begin
      data = {$urandom, $urandom};
      check_word(data, '0, 0);
      for (int b = 0; b < 72; b++) begin
        check_word(data, 72'd1 << b, 1);
      end
    end

    // Sweep double errors over every pair of bits
    $display("checking double-bit errors over all bit pairs");
    for (int n = 0; n < 4; n++) begin
      data = (n == 0) ? 64'd0 : (n == 1) ? '1 : {$urandom, $urandom};
      for (int a = 0; a < 72; a++) begin
        for (int b = a + 1; b < 72; b++) begin
          check_word(data, (72'd1 << a) | (72'd1 << b), 2);
        end
      end
    end

    if (errors == 0) begin
      $display("PASS tb_secded (%0d checks)", checks);
    end else begin
      $display("FAIL tb_secded (%0d of %0d checks failed)", errors, checks);
    end
    $finish;
  end

endmodule
