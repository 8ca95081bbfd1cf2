// SRAM port types and SECDED code

package kp_sram_pkg;

  import kp_pkg::*;

  localparam int SLOT_BITS  = $clog2(SRAM_SLOTS);
  localparam int COUNT_BITS = 6;
  localparam int DATA_BITS  = 29;
  localparam int WORD_BITS  = 36;

  // Two reads share one entry because both lanes can ask in one engine cycle
  typedef struct packed {
    logic                  pair;
    logic [SLOT_BITS-1:0]  slot1;
    logic [SRAM_ABITS-1:0] addr1;
    logic [SLOT_BITS-1:0]  slot0;
    logic [SRAM_ABITS-1:0] addr0;
    logic [1:0]            epoch;
    logic [COUNT_BITS-1:0] writes_before;
  } read_req_t;

  typedef struct packed {
    logic [SRAM_ABITS-1:0] addr;
    logic [WORD_BITS-1:0]  word;
    logic [COUNT_BITS-1:0] reads_before;
  } write_req_t;

  typedef struct packed {
    logic                  scrub;
    logic [SLOT_BITS-1:0]  slot;
    logic [1:0]            epoch;
    logic                  corrected;
    logic                  fatal;
    logic [DATA_BITS-1:0]  data;
    logic [SRAM_ABITS-1:0] addr;
  } read_ret_t;

  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic                 corrected;
    logic                 fatal;
  } ecc_result_t;

  // Lowest set bit of four, where the top bit is assumed set when the others are clear
  function automatic logic [1:0] lowest4(input logic [2:0] bits);
    return {!bits[0] && !bits[1], !bits[0] && (bits[1] || !bits[2])};
  endfunction

  // Lowest set bit of sixteen, in two levels of four to keep the tree shallow
  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [2:0] groups;
    logic [1:0] group;
    logic [2:0] chosen;
    for (int g = 0; g < 3; g++)
      groups[g] = |bits[4*g +: 4];
    group  = lowest4(groups);
    chosen = bits[4*group +: 3];
    return {group, lowest4(chosen)};
  endfunction

  // Lowest set bit of thirty-two
  function automatic logic [4:0] lowest32(input logic [31:0] bits);
    if (|bits[15:0])
      return {1'b0, lowest16(bits[15:0])};
    return {1'b1, lowest16(bits[31:16])};
  endfunction

  // Hamming position of data bit i: the i-th position from 3 upwards that is not a power of two
  function automatic logic [5:0] data_position(input int index);
    int position;
    int found;
    position = 2;
    found    = -1;
    while (found < index) begin
      position++;
      if ((position & (position - 1)) != 0)
        found++;
    end
    return 6'(position);
  endfunction

  function automatic logic [5:0] check_bits(input logic [DATA_BITS-1:0] data);
    logic [5:0] check;
    logic [5:0] position;
    check = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      position = data_position(i);
      for (int j = 0; j < 6; j++)
        if (position[j])
          check[j] ^= data[i];
    end
    return check;
  endfunction

  // Word layout: overall parity in 35, c5 to c0 in 34:29, data in 28:0
  function automatic logic [WORD_BITS-1:0] ecc_encode(input logic [DATA_BITS-1:0] data);
    logic [5:0] check;
    check = check_bits(data);
    return {^{check, data}, check[5], check[4], check[3], check[2], check[1], check[0], data};
  endfunction

  // Syndrome in 5:0, odd overall parity in 6
  function automatic logic [6:0] ecc_syndrome(input logic [WORD_BITS-1:0] word);
    return {^word, word[34:29] ^ check_bits(word[DATA_BITS-1:0])};
  endfunction

  // Flip the located data bit without waiting for the classification. The data of a word with
  // an uncorrectable error may then have one bit flipped, which is harmless because every user
  // drops it on the fatal flag, and it keeps the classification off the data bits.
  function automatic ecc_result_t ecc_correct(input logic [WORD_BITS-1:0] word,
                                              input logic [6:0] syndrome_odd);
    ecc_result_t          result;
    logic [DATA_BITS-1:0] data;
    logic [5:0]           syndrome;
    logic                 odd;
    logic                 located;
    syndrome = syndrome_odd[5:0];
    odd      = syndrome_odd[6];
    data     = word[DATA_BITS-1:0];
    located  = (syndrome & (syndrome - 6'd1)) == 6'd0;
    for (int i = 0; i < DATA_BITS; i++)
      if (syndrome == data_position(i)) begin
        data[i] = ~word[i];
        located = 1'b1;
      end

    // Classify. A syndrome that names no bit of the word is treated as uncorrectable.
    result.data      = data;
    result.corrected = odd && located;
    result.fatal     = !result.corrected && syndrome != 6'd0;
    return result;
  endfunction

  function automatic ecc_result_t ecc_decode(input logic [WORD_BITS-1:0] word);
    return ecc_correct(word, ecc_syndrome(word));
  endfunction

endpackage
