package ote_secded;

  typedef struct packed {
    logic [31:0] codeword;
    logic        corrected;
    logic        uncorrectable;
  } secded_result_t;

  // hamming positions 1 to 31, check bits at the powers of two
  function automatic logic is_check_position(input int position);
    return (position & (position - 1)) == 0;
  endfunction

  function automatic logic [31:0] secded_encode(input logic [25:0] data);
    logic [31:0] codeword;
    int          index;
    codeword = '0;
    index    = 0;
    for (int position = 1; position < 32; position++) begin
      if (!is_check_position(position)) begin
        codeword[position] = data[index];
        index              = index + 1;
      end
    end
    for (int check = 0; check < 5; check++) begin
      for (int position = 1; position < 32; position++) begin
        if (position[check] && !is_check_position(position)) begin
          codeword[1 << check] = codeword[1 << check] ^ codeword[position];
        end
      end
    end
    codeword[0] = ^codeword[31:1];
    return codeword;
  endfunction

  function automatic logic [25:0] secded_data(input logic [31:0] codeword);
    logic [25:0] data;
    int          index;
    data  = '0;
    index = 0;
    for (int position = 1; position < 32; position++) begin
      if (!is_check_position(position)) begin
        data[index] = codeword[position];
        index       = index + 1;
      end
    end
    return data;
  endfunction

  // an uncorrectable codeword is returned as it was read
  function automatic secded_result_t secded_decode(input logic [31:0] codeword);
    secded_result_t result;
    logic [4:0]     syndrome;
    logic           parity;
    syndrome = '0;
    for (int check = 0; check < 5; check++) begin
      for (int position = 1; position < 32; position++) begin
        if (position[check]) begin
          syndrome[check] = syndrome[check] ^ codeword[position];
        end
      end
    end
    parity                 = ^codeword;
    result.codeword        = codeword;
    result.corrected       = parity;
    result.uncorrectable   = !parity && (syndrome != 5'd0);
    if (parity) begin
      result.codeword[syndrome] = !codeword[syndrome];
    end
    return result;
  endfunction

endpackage
