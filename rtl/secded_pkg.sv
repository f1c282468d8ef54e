// SEC-DED (72,64) Hsiao code

package secded_pkg;

  typedef logic [63:0][7:0] column_table_t;

  // Count ones in a byte
  function automatic int byte_weight(input int value);
    int weight;
    weight = 0;
    for (int b = 0; b < 8; b++) begin
      weight += (value >> b) & 1;
    end
    return weight;
  endfunction

  // Build the parity-check columns of the data bits
  function automatic column_table_t build_columns();
    column_table_t columns;
    int count;
    columns = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if (byte_weight(value) == 3) begin
        columns[count] = 8'(value);
        count++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if (byte_weight(value) == 5 && count < 64) begin
        columns[count] = 8'(value);
        count++;
      end
    end
    return columns;
  endfunction

  localparam column_table_t H_COLUMNS = build_columns();

  // Compute check bits
  function automatic logic [7:0] secded_encode(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      check ^= {8{data[i]}} & H_COLUMNS[i];
    end
    return check;
  endfunction

  // Compute the syndrome of a stored word
  function automatic logic [7:0] secded_syndrome(input logic [71:0] word);
    return secded_encode(word[63:0]) ^ word[71:64];
  endfunction

  // Flip the data bit that the syndrome points at
  function automatic logic [63:0] secded_correct(input logic [63:0] data, input logic [7:0] syndrome);
    logic [63:0] corrected;
    for (int i = 0; i < 64; i++) begin
      corrected[i] = data[i] ^ (syndrome == H_COLUMNS[i]);
    end
    return corrected;
  endfunction

  // Flag a syndrome that matches no single column
  function automatic logic secded_uncorrectable(input logic [7:0] syndrome);
    logic single;
    single = 1'b0;
    for (int i = 0; i < 64; i++) begin
      single |= (syndrome == H_COLUMNS[i]);
    end
    for (int j = 0; j < 8; j++) begin
      single |= (syndrome == 8'(1 << j));
    end
    return (syndrome != 8'h00) && !single;
  endfunction

endpackage
