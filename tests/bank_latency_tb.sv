module bank_latency_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          pix_in_valid = 1'b0;
  logic [119:0]  pix_in_data = '0;
  logic          pix_in_sof = 1'b0;
  logic          pix_in_eol = 1'b0;
  logic          pix_in_ready;
  logic          pix_out_valid;
  logic [119:0]  pix_out_data;
  logic          pix_out_sof;
  logic          pix_out_eol;
  logic          pix_out_ready = 1'b1;
  logic          fill_valid = 1'b0;
  logic [127:0]  fill_data = '0;
  logic          fill_sof = 1'b0;
  logic          fill_credit;
  logic          drain_valid;
  logic [127:0]  drain_data;
  logic          drain_sof;
  logic          drain_credit = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  isc_top dut (.*);

  // lane pins, bank pins and the lanes' state word registers, named from the netlists
  `include "bank_latency_probes.svh"

  localparam int RESET_CYCLES = 32;
  localparam int WIDTH = 256;
  localparam int HEIGHT = 2;
  localparam int FRAMES = 2 + ZERO_FRAMES;
  localparam int WORDS_PER_LINE = WIDTH / 4;
  localparam int FABRIC_LATENCY = 3;
  localparam int DRAIN_CREDITS = 16;
  localparam logic [23:0] SIGNATURE = 24'h15CC0F;

  // idle cycles before each group, enough for its write-back, drain and refill to finish before the next read
  localparam int GROUP_GAP = 48;

  // edges watched after a request, and edges on either side of a bank read that must see no other access
  localparam int WINDOW = 16;
  localparam int CLEARANCE = 2;
  localparam int HISTORY = 64;
  localparam int WATCHDOG = 20000;

  always #5 clk = ~clk;

  // every word of the fill carries its stream line and word
  function automatic logic [127:0] fill_word(int line, int word);
    logic [31:0] tag;
    tag = {16'hB4A1, 6'(line), 10'(word)};
    return {tag ^ 32'h6C8E_9CF5, tag ^ 32'h3C6E_F372, ~tag, tag};
  endfunction

  // transfers offered by the scaler
  typedef struct {
    logic [119:0] data;
    bit           sof;
    bit           eol;
    int           gap;
    int           line;
  } transfer_t;

  transfer_t transfers [$];

  task automatic offer(logic [119:0] data, bit sof, bit eol, int gap, int line);
    transfer_t transfer;
    transfer.data = data;
    transfer.sof = sof;
    transfer.eol = eol;
    transfer.gap = gap;
    transfer.line = line;
    transfers.push_back(transfer);
  endtask

  // one lane read from its request to the lane's state word register
  typedef struct {
    int           lane;
    int           group;
    int           slot;
    int           line;
    int           row;
    int           request_edge;
    int           bank;
    int           bank_edge;
    int           candidates;
    int           port_edge;
    int           register_edge;
    logic [127:0] word;
  } request_t;

  request_t open_requests [$];
  int       requests = 0;
  int       edge_index = 0;
  int       release_edge = RESET_CYCLES;
  int       unknown_requests = 0;
  int       driven_line = -1;
  int       next_transfer = 0;
  int       gap_left = 0;
  bit       ready_seen = 1'b0;
  bit       finished = 1'b0;
  int       fill_due [$];
  int       drain_due [$];
  int       fill_sent = 0;
  int       drains = 0;
  logic [BANKS-1:0] access_history [HISTORY];

  function automatic void close_request(request_t request);
    int others;
    others = 0;
    if (request.bank >= 0) begin
      for (int offset = -CLEARANCE; offset <= CLEARANCE; offset++) begin
        if (offset != 0 && access_history[(request.bank_edge + offset) % HISTORY][request.bank] === 1'b1) begin
          others++;
        end
      end
    end
    $display("bank_latency: request lane=%0d group=%0d slot=%0d line=%0d edge=%0d row=%0d bank=%0d candidates=%0d bank_at=%0d port_at=%0d register_at=%0d others=%0d",
      request.lane, request.group, request.slot, request.line, request.request_edge, request.row, request.bank,
      request.candidates, (request.bank_edge < 0) ? -1 : request.bank_edge - request.request_edge,
      (request.port_edge < 0) ? -1 : request.port_edge - request.request_edge,
      (request.register_edge < 0) ? -1 : request.register_edge - request.request_edge, others);
  endfunction

  // a value seen at the falling edge is what the neighbour samples at the next rising edge,
  // and a value driven there is what the engine samples at it
  always @(negedge clk) begin
    request_t kept [$];

    kept.delete();
    edge_index++;
    access_history[edge_index % HISTORY] = bank_ce;

    // requests registered at the last edge
    for (int lane = 0; lane < LANES; lane++) begin
      if (edge_index > release_edge + 1 && $isunknown(lane_rd_valid[lane])) begin
        unknown_requests++;
      end
      if (lane_rd_valid[lane] === 1'b1) begin
        request_t request;
        request.lane = lane;
        request.group = int'(lane_rd_group[lane]);
        request.slot = int'(lane_rd_slot[lane]);
        request.line = driven_line;
        request.row = 120 * request.slot + 30 * lane + request.group / 8;
        request.request_edge = edge_index - 1;
        request.bank = -1;
        request.bank_edge = -1;
        request.candidates = 0;
        request.port_edge = -1;
        request.register_edge = -1;
        request.word = fill_word(driven_line, 4 * request.group + lane);
        open_requests.push_back(request);
        requests++;
      end
    end

    // bank read, arrival at the lane's pins, and the lane's register
    foreach (open_requests[i]) begin
      request_t request;
      request = open_requests[i];
      if (edge_index > request.request_edge) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (bank_ce[bank] === 1'b1 && bank_we[bank] === 1'b0 && bank_addr[bank] === 8'(request.row)
              && request.bank_edge < 0) begin
            request.candidates++;
            request.bank = bank;
          end
        end
        if (request.candidates > 0 && request.bank_edge < 0) begin
          request.bank_edge = edge_index;
        end
        if (request.port_edge < 0 && lane_rd_data[request.lane] === request.word) begin
          request.port_edge = edge_index;
        end
        if (request.register_edge < 0 && (~lane_word_qn[request.lane] & WORD_MASK) === (request.word & WORD_MASK)) begin
          request.register_edge = edge_index - 1;
        end
      end
      if (edge_index >= request.request_edge + WINDOW) begin
        close_request(request);
      end else begin
        kept.push_back(request);
      end
    end
    open_requests = kept;

    // reset for the specification's minimum
    if (edge_index == release_edge) begin
      rst_n = 1'b1;
    end

    // fabric: each credit answered with the next word of the stream, and drain credits for its buffer,
    // then one for each drained word
    if (edge_index > release_edge && fill_credit === 1'b1) begin
      fill_due.push_back(edge_index + FABRIC_LATENCY);
    end
    if (edge_index > release_edge && drain_valid === 1'b1) begin
      drain_due.push_back(edge_index + FABRIC_LATENCY);
      drains++;
    end
    fill_valid = 1'b0;
    fill_sof = 1'b0;
    if (fill_due.size() > 0 && fill_due[0] <= edge_index) begin
      void'(fill_due.pop_front());
      fill_valid = 1'b1;
      fill_sof = (fill_sent % (WORDS_PER_LINE * HEIGHT)) == 0;
      fill_data = fill_word(fill_sent / WORDS_PER_LINE, fill_sent % WORDS_PER_LINE);
      fill_sent++;
    end
    drain_credit = 1'b0;
    if (edge_index >= release_edge && edge_index < release_edge + DRAIN_CREDITS) begin
      drain_credit = 1'b1;
    end else if (drain_due.size() > 0 && drain_due[0] <= edge_index) begin
      void'(drain_due.pop_front());
      drain_credit = 1'b1;
    end

    // scaler: the transfer offered at the last edge was taken if ready was high there
    if (pix_in_valid && ready_seen) begin
      next_transfer++;
      gap_left = (next_transfer < transfers.size()) ? transfers[next_transfer].gap : 0;
    end
    pix_in_valid = 1'b0;
    if (edge_index > release_edge && next_transfer < transfers.size()) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        pix_in_valid = 1'b1;
        pix_in_data = transfers[next_transfer].data;
        pix_in_sof = transfers[next_transfer].sof;
        pix_in_eol = transfers[next_transfer].eol;
        if (pix_in_ready === 1'b1 && transfers[next_transfer].line >= 0) begin
          driven_line = transfers[next_transfer].line;
        end
      end
    end
    ready_seen = pix_in_ready === 1'b1;

    if (edge_index >= WATCHDOG && !finished) begin
      $error("bank_latency: FAIL, watchdog at edge %0d with %0d of %0d transfers taken, %0d requests",
        edge_index, next_transfer, transfers.size(), requests);
      $finish;
    end
  end

  initial begin
    int wait_edges;

    // compensation on, with a short frame
    offer({SIGNATURE, 8'd3, 16'h0000, 72'd0}, 1'b0, 1'b0, 0, -1);
    offer({88'd0, 32'd1}, 1'b0, 1'b0, 0, -1);
    offer({88'd0, 32'(WIDTH)}, 1'b0, 1'b0, 0, -1);
    offer({88'd0, 32'(HEIGHT)}, 1'b0, 1'b0, 0, -1);

    // frames of groups far apart, every pixel with codes that no packet header carries
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int line = 0; line < HEIGHT; line++) begin
        for (int transfer = 0; transfer < WORDS_PER_LINE; transfer++) begin
          offer({4{30'(frame * 4096 + line * 64 + transfer)}}, line == 0 && transfer == 0,
            transfer == WORDS_PER_LINE - 1, (transfer % 4 == 0) ? GROUP_GAP : 0, frame * HEIGHT + line);
        end
      end
    end

    wait (next_transfer == transfers.size());
    wait_edges = edge_index + 4 * WINDOW + 64;
    wait (edge_index >= wait_edges);
    finished = 1'b1;

    if (unknown_requests > 0) begin
      $error("bank_latency: rd_valid of a lane is X or Z at %0d edges after release", unknown_requests);
    end
    $display("bank_latency: DONE, %0d requests in %0d frames of %0d lines of %0d pixels, groups %0d cycles apart, %0d fill words, %0d drained",
      requests, FRAMES, HEIGHT, WIDTH, GROUP_GAP, fill_sent, drains);
    $finish;
  end

endmodule
