// Direct table

module kp_direct (
  input  logic             eng_clk,
  input  logic [1:0][15:0] address,
  input  logic             write,
  input  logic [17:0]      write_data,
  output logic [1:0][17:0] entry,
  output logic [1:0]       parity_bad
);

  localparam int BLOCKS = 64;
  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = BLOCKS / GROUPS;
  localparam int MERGES = 16;
  localparam int MERGE_SIZE = BLOCKS / MERGES;

  // Load each group's copy of the row address and write data only when the
  // group is addressed. Distinct loads keep Yosys from merging the copies,
  // which would put all 64 blocks back on one register.
  logic [1:0][GROUPS-1:0][9:0]  row;
  logic [GROUPS-1:0]            group_write;
  logic [GROUPS-1:0][17:0]      group_write_data;
  logic [1:0][BLOCKS-1:0]       select;

  for (genvar l = 0; l < 2; l++) begin : g_fanout
    for (genvar g = 0; g < GROUPS; g++) begin : g_row
      always_ff @(posedge eng_clk)
        if (address[l][15:13] == 3'(g)) row[l][g] <= address[l][9:0];
    end

    for (genvar b = 0; b < BLOCKS; b++) begin : g_select
      always_ff @(posedge eng_clk) select[l][b] <= address[l][15:10] == 6'(b);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_write
    always_ff @(posedge eng_clk) begin
      group_write[g] <= write && address[0][15:13] == 3'(g);
      if (address[0][15:13] == 3'(g)) group_write_data[g] <= write_data;
    end
  end

  // Read every block. A block that is not selected is held in reset, so its
  // output is zero and the read mux becomes an OR tree. The write is gated
  // by the select as well because the block's reset also blocks its write,
  // and Yosys only maps the reset when it can see that.
  logic [BLOCKS*18-1:0] block_data_a;
  logic [BLOCKS*18-1:0] block_data_b;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    (* no_rw_check *) logic [17:0] memory [1024];
    logic [17:0] data_a;
    logic [17:0] data_b;

    // Start from zero like the configured device, where a zero entry means no route
    initial for (int i = 0; i < 1024; i++) memory[i] = '0;

    always_ff @(posedge eng_clk) begin
      if (group_write[b / GROUP_SIZE] && select[0][b])
        memory[row[0][b / GROUP_SIZE]] <= group_write_data[b / GROUP_SIZE];
      if (!select[0][b]) data_a <= '0;
      else data_a <= memory[row[0][b / GROUP_SIZE]];
    end

    always_ff @(posedge eng_clk) begin
      if (!select[1][b]) data_b <= '0;
      else data_b <= memory[row[1][b / GROUP_SIZE]];
    end

    assign block_data_a[b*18 +: 18] = data_a;
    assign block_data_b[b*18 +: 18] = data_b;
  end

  // Merge four blocks in the cycle after the read, one LUT deep, because the
  // block's own clock-to-output and the route out of the RAM row take most
  // of that cycle. Merge the sixteen results in the next cycle.
  logic [MERGES*18-1:0] merge_data_a;
  logic [MERGES*18-1:0] merge_data_b;

  for (genvar m = 0; m < MERGES; m++) begin : g_merge
    always_ff @(posedge eng_clk) begin
      logic [17:0] merged_a;
      logic [17:0] merged_b;
      merged_a = '0;
      merged_b = '0;
      for (int k = 0; k < MERGE_SIZE; k++) begin
        merged_a = merged_a | block_data_a[(m * MERGE_SIZE + k) * 18 +: 18];
        merged_b = merged_b | block_data_b[(m * MERGE_SIZE + k) * 18 +: 18];
      end
      merge_data_a[m*18 +: 18] <= merged_a;
      merge_data_b[m*18 +: 18] <= merged_b;
    end
  end

  always_ff @(posedge eng_clk) begin
    logic [17:0] merged_a;
    logic [17:0] merged_b;
    merged_a = '0;
    merged_b = '0;
    for (int m = 0; m < MERGES; m++) begin
      merged_a = merged_a | merge_data_a[m*18 +: 18];
      merged_b = merged_b | merge_data_b[m*18 +: 18];
    end
    entry[0] <= merged_a;
    entry[1] <= merged_b;
  end

  // Check even parity
  assign parity_bad[0] = ^entry[0];
  assign parity_bad[1] = ^entry[1];

endmodule
