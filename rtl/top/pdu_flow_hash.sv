// Flow hash, CRC-32C of the 37-byte flow key over two register stages. The
// key is picked from the E1 header by the parser's selects. The CRC is linear,
// so we register at E2 each 8-byte chunk's contribution (the CRC from zero of
// the key with every other byte zero) and the seed's, and E3 adds them and
// inverts. Only bits 15:0 are used downstream, so only those are kept.
module pdu_flow_hash (
  input  logic         stage_clk,
  input  logic [511:0] header,
  input  logic [3:0]   address_select,
  input  logic [11:0]  port_select,
  input  logic [31:0]  hash_seed,
  output logic [15:0]  hash
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;
  localparam int KEY_BYTES = 37;
  localparam int KEY_BITS = 8 * KEY_BYTES;
  localparam int CHUNKS = 5;

  // Reflected CRC-32C, one byte
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int b = 0; b < 8; b++) begin
      next = (next >> 1) ^ (POLYNOMIAL & {32{next[0]}});
    end
    return next;
  endfunction

  // Low half of the CRC of a whole key
  function automatic logic [15:0] key_term(input logic [31:0] start, input logic [KEY_BYTES-1:0][7:0] key);
    logic [31:0] crc;
    crc = start;
    for (int i = 0; i < KEY_BYTES; i++) begin
      crc = crc_byte(crc, key[i]);
    end
    return crc[15:0];
  endfunction

  // Dependence of each hash bit on the key and seed bits
  // A bit-serial CRC written out in logic leaves terms that cancel in pairs,
  // which synthesis does not find, so the XOR trees are built from these
  // elaboration-time matrices instead.
  function automatic logic [16*KEY_BITS-1:0] key_matrix();
    logic [15:0] column;
    for (int j = 0; j < KEY_BITS; j++) begin
      column = key_term(32'd0, KEY_BITS'(1) << j);
      for (int o = 0; o < 16; o++) begin
        key_matrix[o * KEY_BITS + j] = column[o];
      end
    end
  endfunction

  function automatic logic [16*32-1:0] seed_matrix();
    logic [15:0] column;
    for (int j = 0; j < 32; j++) begin
      column = key_term(32'd1 << j, '0);
      for (int o = 0; o < 16; o++) begin
        seed_matrix[o * 32 + j] = column[o];
      end
    end
  endfunction

  function automatic logic [CHUNKS*KEY_BITS-1:0] chunk_masks();
    for (int c = 0; c < CHUNKS; c++) begin
      for (int i = 0; i < KEY_BITS; i++) begin
        chunk_masks[c * KEY_BITS + i] = i / 64 == c;
      end
    end
  endfunction

  localparam logic [16*KEY_BITS-1:0] KEY_MATRIX = key_matrix();
  localparam logic [16*32-1:0] SEED_MATRIX = seed_matrix();
  localparam logic [CHUNKS*KEY_BITS-1:0] CHUNK_MASKS = chunk_masks();

  logic [63:0][7:0]           h;
  logic [KEY_BYTES-1:0][7:0]  key;
  logic [CHUNKS*16-1:0]       partial;
  logic [CHUNKS*16-1:0]       partial_q;
  logic [15:0]                seed_term;
  logic [15:0]                seed_term_q;

  assign h = header;

  // Flow key
  // Select bit 0/1 is IPv4 at L3 offset 14/18, bit 2/3 IPv6 at 14/18. A zero
  // select leaves its field zero, as for non-IP or ports out of range.
  always_comb begin
    key = '0;
    for (int j = 0; j < 16; j++) begin
      key[j] = ({8{address_select[2]}} & h[22 + j]) | ({8{address_select[3]}} & h[26 + j]);
      key[16 + j] = ({8{address_select[2]}} & h[38 + j]) | ({8{address_select[3]}} & h[42 + j]);
    end
    for (int j = 12; j < 16; j++) begin
      key[j] = key[j] | ({8{address_select[0]}} & h[14 + j]) | ({8{address_select[1]}} & h[18 + j]);
      key[16 + j] = key[16 + j] | ({8{address_select[0]}} & h[18 + j]) | ({8{address_select[1]}} & h[22 + j]);
    end
    key[32] = ({8{address_select[0]}} & h[23]) | ({8{address_select[1]}} & h[27])
            | ({8{address_select[2]}} & h[20]) | ({8{address_select[3]}} & h[24]);
    for (int k = 0; k < 12; k++) begin
      for (int b = 0; b < 4; b++) begin
        key[33 + b] = key[33 + b] | ({8{port_select[k]}} & h[14 + 4 * k + b]);
      end
    end
  end

  // Stage 1, chunk contributions
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      for (int o = 0; o < 16; o++) begin
        partial[c * 16 + o] = ^(key & KEY_MATRIX[o * KEY_BITS +: KEY_BITS] & CHUNK_MASKS[c * KEY_BITS +: KEY_BITS]);
      end
    end
    for (int o = 0; o < 16; o++) begin
      seed_term[o] = ^(hash_seed & SEED_MATRIX[o * 32 +: 32]);
    end
  end

  always_ff @(posedge stage_clk) begin
    partial_q <= partial;
    seed_term_q <= seed_term;
  end

  // Stage 2, sum and final inversion
  always_comb begin
    hash = ~seed_term_q;
    for (int c = 0; c < CHUNKS; c++) begin
      hash = hash ^ partial_q[c * 16 +: 16];
    end
  end

endmodule
