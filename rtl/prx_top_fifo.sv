// Event FIFO at the centre, fed by the west and east event trunks
//
// In each cycle we take at most one word, from the last stage of the west
// trunk (slice 3) or of the east trunk (slice 4), and alternate between them
// when both hold a word. A word is taken only while the fill at the start of
// the cycle is below the depth, so the link's read in the same cycle makes no
// room and ev_ready stays off the trunk's path.
module prx_top_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        west_valid,
  input  logic [63:0] west_data,
  output logic        west_accept,
  input  logic        east_valid,
  input  logic [63:0] east_data,
  output logic        east_accept,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop
);

  localparam int DEPTH = 24;

  logic                   room;
  logic                   west_first;
  logic                   take_west;
  logic                   take_east;
  logic                   write;
  logic [63:0]            write_data;
  logic [4:0]             fill;
  logic [4:0]             fill_kept;
  logic [4:0]             fill_popped;
  logic [4:0]             write_ptr;
  logic [4:0]             read_ptr;
  logic [DEPTH-1:0][63:0] fifo_word;

  // Merge of the two trunks
  assign room = fill < 5'(DEPTH);
  assign west_accept = room & (~east_valid | west_first);
  assign east_accept = room & (~west_valid | ~west_first);
  assign take_west = west_valid & west_accept;
  assign take_east = east_valid & east_accept;
  assign write = take_west | take_east;
  assign write_data = take_west ? west_data : east_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      west_first <= 1'b1;
    end else if (write) begin
      west_first <= take_east;
    end
  end

  // Storage, one clock gate per word
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [63:0] word;

    prx_clock_gate u_gate (
      .clk(clk),
      .enable(write & (write_ptr == 5'(i))),
      .test_enable(scan_en),
      .reset(reset),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign fifo_word[i] = word;
  end

  // Pointers and fill. head_pop comes from ev_ready, an input late in the cycle, so it only
  // selects between two fills formed from the early write.
  assign fill_kept = write ? fill + 5'd1 : fill;
  assign fill_popped = write ? fill : fill - 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == 5'(DEPTH - 1)) ? 5'd0 : write_ptr + 5'd1;
      end
      if (head_pop) begin
        read_ptr <= (read_ptr == 5'(DEPTH - 1)) ? 5'd0 : read_ptr + 5'd1;
      end
      fill <= head_pop ? fill_popped : fill_kept;
    end
  end

  assign head_valid = fill != 5'd0;
  assign head_data = fifo_word[read_ptr];

endmodule
