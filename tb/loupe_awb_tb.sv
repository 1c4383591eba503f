// Loupe-AWB top-level testbench

module loupe_awb_tb;

  localparam int MAX_PIXELS = 32768;
  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int AXI_TIMEOUT = 1000;
  localparam int BOOT_TIMEOUT = 5000;
  localparam logic [31:0] ID_BASE = 32'h4157_0100;

  // script operations, as tests/make_cases.py writes them
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WRITE_READ = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h04;
  localparam logic [7:0] OP_WAIT_IN = 8'h10;
  localparam logic [7:0] OP_WAIT_OUT = 8'h11;
  localparam logic [7:0] OP_WAIT_CLK = 8'h12;
  localparam logic [7:0] OP_PIX_LIMIT = 8'h20;
  localparam logic [7:0] OP_IN_MODE = 8'h21;
  localparam logic [7:0] OP_OUT_MODE = 8'h22;
  localparam logic [7:0] OP_AXI_READY = 8'h23;
  localparam logic [7:0] OP_CORE_RESET_ON = 8'h30;
  localparam logic [7:0] OP_CORE_RESET_OFF = 8'h31;
  localparam logic [7:0] OP_AXI_RESET_ON = 8'h32;
  localparam logic [7:0] OP_AXI_RESET_OFF = 8'h33;
  localparam logic [7:0] OP_AXI_RESET_DURING_READ = 8'h34;
  localparam logic [7:0] OP_FIGURES = 8'h40;
  localparam logic [7:0] OP_NOTE = 8'h7F;
  localparam logic [7:0] OP_HEADER = 8'hFF;

  // script interpreter states
  localparam int S_BOOT = 0;
  localparam int S_IDLE = 1;
  localparam int S_ACCESS = 2;
  localparam int S_WAIT_IN = 3;
  localparam int S_WAIT_OUT = 4;
  localparam int S_WAIT_CLK = 5;
  localparam int S_RELEASE = 6;
  localparam int S_END = 7;
  localparam int S_DONE = 8;

  // ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic pix_in_valid = 1'b0;
  logic pix_in_sof = 1'b0;
  logic pix_in_eol = 1'b0;
  logic [11:0] pix_in_r = '0;
  logic [11:0] pix_in_g = '0;
  logic [11:0] pix_in_b = '0;
  wire pix_in_ready;

  wire pix_out_valid;
  logic pix_out_ready = 1'b0;
  wire pix_out_sof;
  wire pix_out_eol;
  wire [11:0] pix_out_r;
  wire [11:0] pix_out_g;
  wire [11:0] pix_out_b;

  logic s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b1;
  logic s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b1;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  loupe_awb dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_in_r(pix_in_r),
    .pix_in_g(pix_in_g),
    .pix_in_b(pix_in_b),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol),
    .pix_out_r(pix_out_r),
    .pix_out_g(pix_out_g),
    .pix_out_b(pix_out_b),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  real period_ns = 1.176;
  bit loaded = 1'b0;
  int illuminants = 0;

  // case data
  logic [127:0] script [0:MAX_COMMANDS];
  logic [39:0] pixel_in [0:MAX_PIXELS];
  logic [39:0] pixel_expected [0:MAX_PIXELS];
  logic [39:0] pixel_alternative [0:MAX_PIXELS];
  int command_count = 0;
  int pixel_count = 0;
  bit has_alternative = 1'b0;
  bit shared_input = 1'b0;
  longint watchdog_cycles = 0;

  // run state
  longint cycle = 0;
  int errors = 0;
  bit finishing = 1'b0;

  // settings that the script gives the pixel side, changed on axi_clk edges with non-blocking assignments
  int in_limit = 0;
  int bubble_percent = 0;
  int out_mode = 0;
  int jump_to = 0;
  int jump_request = 0;
  int core_watch_request = 0;

  // pixel side state, owned by the clk process
  bit started = 1'b0;
  int in_index = 0;
  int out_index = 0;
  int jump_seen = 0;
  longint accept_cycle [0:MAX_PIXELS];
  longint first_accept = -1;
  longint last_accept = -1;
  longint accepted = 0;
  longint delivered = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int core_low_edges = 0;
  int core_rise_edges = 0;
  int core_watch_seen = 0;
  bit core_accept_watch = 1'b0;
  int gap_cycles = 0;
  bit out_held = 1'b0;
  logic [37:0] out_held_data = '0;

  // copies of the pixel side state for the script, one edge late
  int in_index_seen = 0;
  int out_index_seen = 0;

  // frame matching against the expected and the alternative outputs
  int frame_first = 0;
  bit frame_bad_expected = 1'b0;
  bit frame_bad_alternative = 1'b0;
  int frame_first_bad = -1;
  int frames_expected = 0;
  int frames_alternative = 0;

  // script interpreter state, owned by the axi_clk process
  int state = S_BOOT;
  int pc = 1;
  int boot_edges = 0;
  longint wait_until = 0;
  logic [7:0] op = '0;
  logic [31:0] argument = '0;
  logic [23:0] aux = '0;
  logic [31:0] data = '0;
  logic [31:0] mask = '0;

  // the access in progress
  bit access_write = 1'b0;
  bit access_read = 1'b0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit ar_done = 1'b0;
  bit b_done = 1'b0;
  bit r_done = 1'b0;
  int aw_delay = 0;
  int w_delay = 0;
  int ar_delay = 0;
  int access_edges = 0;
  int poll_tries = 0;
  int reset_after_read = -1;
  logic [1:0] write_response = '0;
  logic [1:0] read_response = '0;
  logic [31:0] read_data = '0;

  // AXI checks
  int axi_low_edges = 0;
  int axi_rise_edges = 0;
  bit axi_started = 1'b0;
  bit axi_accept_watch = 1'b0;
  bit write_waiting = 1'b0;
  bit read_waiting = 1'b0;
  int axi_ready_percent = 0;
  longint writes_issued = 0;
  longint reads_issued = 0;
  longint b_seen = 0;
  longint r_seen = 0;
  longint writes_dropped = 0;
  longint reads_dropped = 0;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  logic [1:0] b_held_resp = '0;
  logic [33:0] r_held_data = '0;

  // random streams, one for each use
  logic [31:0] random_in = 32'h1;
  logic [31:0] random_out = 32'h2;
  logic [31:0] random_axi = 32'h3;

  function automatic logic [31:0] xorshift(input logic [31:0] state_value);
    logic [31:0] next;
    next = state_value ^ (state_value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic string pixel_text(input logic [37:0] word);
    return $sformatf("sof=%0d eol=%0d r=%0d g=%0d b=%0d", word[37], word[36], word[35:24], word[23:12], word[11:0]);
  endfunction

  function automatic string note_text(input logic [119:0] bits);
    string text;
    text = "";
    for (int i = 14; i >= 0; i--)
      if (bits[i * 8 +: 8] != 8'h00)
        text = $sformatf("%s%c", text, bits[i * 8 +: 8]);
    return text;
  endfunction

  task automatic finish_run();
    finishing = 1'b1;
    $display("bench: %0d errors, %0d pixels in, %0d out, %0d writes, %0d reads, %0d B and %0d R responses",
             errors, accepted, delivered, writes_issued, reads_issued, b_seen, r_seen);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS && !finishing) begin
      $display("bench: error limit reached");
      finish_run();
    end
  endtask

  // Clocks from one time base, axi_clk toggling at every rising clk edge
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Read the run's plusargs
  initial begin
    if ($value$plusargs("test=%s", test_name) == 0) begin
      $display("ERROR: no +test given");
      errors++;
      finish_run();
    end
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    void'($value$plusargs("cases=%s", case_dir));
    random_in = xorshift(32'h9E3779B9 ^ seed);
    random_out = xorshift(32'h7F4A7C15 ^ (seed << 8));
    random_axi = xorshift(32'h94D049BB ^ (seed << 16));
  end

  // Load the case files of the test for the K that ID reports
  task automatic load_case();
    logic [127:0] header;
    string folder;
    string path;
    string input_path;

    folder = $sformatf("%s/k%0d", case_dir, illuminants);
    path = {folder, "/", test_name, ".cmd.hex"};
    $readmemh(path, script);
    header = script[0];
    if (header[127:120] !== OP_HEADER) begin
      $display("ERROR: %s has no header word", path);
      errors++;
      finish_run();
      return;
    end
    command_count = int'(header[119:88]);
    has_alternative = header[64];
    shared_input = header[65];
    pixel_count = int'(header[63:32]);
    watchdog_cycles = header[31:0] != 0 ? cycle + longint'(header[31:0]) : cycle + 64'd2_000_000;
    if (int'(header[87:80]) != illuminants) begin
      $display("ERROR: %s is written for K = %0d, the design has K = %0d", path, header[87:80], illuminants);
      errors++;
      finish_run();
      return;
    end
    if (command_count > MAX_COMMANDS || pixel_count > MAX_PIXELS) begin
      $display("ERROR: %s is larger than the bench holds", path);
      errors++;
      finish_run();
      return;
    end

    input_path = shared_input ? {case_dir, "/", test_name, ".in.hex"} : {folder, "/", test_name, ".in.hex"};
    $readmemh(input_path, pixel_in);
    $readmemh({folder, "/", test_name, ".exp.hex"}, pixel_expected);
    if (has_alternative)
      $readmemh({folder, "/", test_name, ".alt.hex"}, pixel_alternative);
    if (int'(pixel_in[0]) !== pixel_count || int'(pixel_expected[0]) !== pixel_count
        || (has_alternative && int'(pixel_alternative[0]) !== pixel_count)) begin
      $display("ERROR: pixel counts of the case files of %s disagree", test_name);
      errors++;
      finish_run();
      return;
    end
    $display("bench: test %s, K = %0d, %0d commands, %0d pixels, seed %0d, clk %0.3f ns", test_name, illuminants,
             command_count, pixel_count, seed, period_ns);
    loaded = 1'b1;
  endtask

  // Close the frame that ends before out_index
  task automatic close_frame();
    if (out_index > frame_first) begin
      if (!frame_bad_expected)
        frames_expected++;
      else if (has_alternative && !frame_bad_alternative)
        frames_alternative++;
      else if (has_alternative)
        fail($sformatf("frame of pixels %0d to %0d matches neither the old nor the new settings (first miss at %0d)",
                       frame_first, out_index - 1, frame_first_bad));
    end
    frame_first = out_index;
    frame_bad_expected = 1'b0;
    frame_bad_alternative = 1'b0;
    frame_first_bad = -1;
  endtask

  // Compare one delivered pixel
  task automatic check_output(input logic [37:0] got);
    logic [39:0] expected;
    logic [39:0] alternative;
    int latency;

    if (out_index >= in_index) begin
      fail($sformatf("output pixel %0d came out before its input was accepted", out_index));
      return;
    end
    expected = pixel_expected[out_index + 1];
    alternative = has_alternative ? pixel_alternative[out_index + 1] : expected;
    if (expected[37] && out_index != frame_first)
      close_frame();

    // compare unless the output is unspecified there
    if (!expected[38]) begin
      if (got !== expected[37:0]) begin
        frame_bad_expected = 1'b1;
        if (frame_first_bad < 0)
          frame_first_bad = out_index;
        if (expected[37:0] === alternative[37:0])
          fail($sformatf("pixel %0d: expected %s, got %s", out_index, pixel_text(expected[37:0]), pixel_text(got)));
      end
      if (got !== alternative[37:0])
        frame_bad_alternative = 1'b1;
    end

    latency = int'(cycle - accept_cycle[out_index]);
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    out_index++;
    delivered++;
  endtask

  // Pixel source, sink and clk-domain checks
  always @(posedge clk) begin
    logic [39:0] word;
    logic [37:0] got;
    bit reset_effect;
    bit after_release;
    bit free;

    cycle <= cycle + 1;
    if (watchdog_cycles > 0 && cycle >= watchdog_cycles && !finishing) begin
      fail($sformatf("watchdog: run still going after %0d cycles (in %0d, out %0d)", cycle, in_index, out_index));
      finish_run();
    end
    if (!loaded && cycle >= BOOT_TIMEOUT && !finishing) begin
      fail($sformatf("watchdog: no case loaded after %0d cycles", cycle));
      finish_run();
    end

    // count edges since rst_n fell, and since it rose
    if (!rst_n) begin
      core_low_edges++;
      core_rise_edges = 0;
    end else if (core_low_edges > 0) begin
      core_low_edges = 0;
      core_rise_edges = 1;
    end else if (core_rise_edges > 0 && core_rise_edges < 1000) begin
      core_rise_edges++;
    end
    if (core_low_edges == 3)
      started = 1'b1;
    if (core_watch_request != core_watch_seen) begin
      core_accept_watch = 1'b1;
      core_watch_seen = core_watch_request;
    end
    reset_effect = core_low_edges >= 3;
    after_release = core_rise_edges >= 1 && core_rise_edges <= 3;

    // no handshake from the third edge after rst_n falls until ready may rise again
    if (started && (reset_effect || after_release)) begin
      if (pix_in_ready !== 1'b0)
        fail($sformatf("pix_in_ready is %b with rst_n in effect (%0d edges low, %0d after release)",
                       pix_in_ready, core_low_edges, core_rise_edges));
      if (pix_out_valid !== 1'b0)
        fail($sformatf("pix_out_valid is %b with rst_n in effect (%0d edges low, %0d after release)",
                       pix_out_valid, core_low_edges, core_rise_edges));
    end

    // input transfer
    if (started && pix_in_valid && pix_in_ready === 1'b1) begin
      if (core_accept_watch && core_rise_edges > 0) begin
        if (core_rise_edges < 4)
          fail($sformatf("pixel accepted %0d edges after rst_n rose", core_rise_edges));
        else
          $display("bench: pixel offered as rst_n rose taken %0d edges after the release", core_rise_edges);
        core_accept_watch = 1'b0;
      end
      accept_cycle[in_index] = cycle;
      if (first_accept < 0)
        first_accept = cycle;
      last_accept = cycle;
      accepted++;
      in_index++;
    end else if (core_accept_watch && core_rise_edges > 5) begin
      fail("the pixel offered as rst_n rose was not taken within five edges");
      core_accept_watch = 1'b0;
    end

    // a pixel not taken stays on the output
    if (started && out_held && core_low_edges < 3) begin
      got = {pix_out_sof, pix_out_eol, pix_out_r, pix_out_g, pix_out_b};
      if (pix_out_valid !== 1'b1)
        fail("pix_out_valid fell before the pixel was taken");
      else if (got !== out_held_data)
        fail($sformatf("output changed before it was taken: %s, then %s", pixel_text(out_held_data), pixel_text(got)));
    end
    out_held = started && pix_out_valid === 1'b1 && !pix_out_ready;
    out_held_data = {pix_out_sof, pix_out_eol, pix_out_r, pix_out_g, pix_out_b};

    // output transfer
    if (started && pix_out_valid === 1'b1 && pix_out_ready)
      check_output({pix_out_sof, pix_out_eol, pix_out_r, pix_out_g, pix_out_b});

    // restart both streams at the next segment after a core reset
    free = 1'b0;
    if (jump_request != jump_seen) begin
      close_frame();
      in_index = jump_to;
      out_index = jump_to;
      frame_first = jump_to;
      jump_seen = jump_request;
      free = 1'b1;
    end
    in_index_seen <= in_index;
    out_index_seen <= out_index;

    // next input pixel or bubble; bits 39:38 of a pixel word ask for idle cycles before it
    if (free)
      gap_cycles = 0;
    if (!pix_in_valid || pix_in_ready === 1'b1 || free) begin
      random_in = xorshift(random_in);
      word = pixel_in[in_index + 1];
      if (in_index < in_limit && in_index < pixel_count && gap_cycles < int'(word[39:38])) begin
        gap_cycles++;
        pix_in_valid <= 1'b0;
      end else if (in_index < in_limit && in_index < pixel_count && (random_in % 100) >= bubble_percent) begin
        gap_cycles = 0;
        pix_in_valid <= 1'b1;
        pix_in_sof <= word[37];
        pix_in_eol <= word[36];
        pix_in_r <= word[35:24];
        pix_in_g <= word[23:12];
        pix_in_b <= word[11:0];
      end else begin
        random_in = xorshift(random_in);
        pix_in_valid <= 1'b0;
        pix_in_sof <= random_in[0];
        pix_in_eol <= random_in[1];
        pix_in_r <= random_in[13:2];
        pix_in_g <= random_in[25:14];
        pix_in_b <= random_in[31:20];
      end
    end

    // output ready for the next cycle
    random_out = xorshift(random_out);
    case (out_mode)
      0: pix_out_ready <= 1'b1;
      100: pix_out_ready <= 1'b0;
      200: pix_out_ready <= (cycle % 4) != 1;
      201: pix_out_ready <= cycle[0];
      default: pix_out_ready <= (random_out % 100) >= out_mode;
    endcase
  end

  // Drive the AXI channels of the access in progress for the next edge
  task automatic drive_access();
    random_axi = xorshift(random_axi);
    if (access_write && !aw_done && aw_delay <= 0) begin
      s_axi_awvalid <= 1'b1;
      s_axi_awaddr <= aux[11:0];
    end else begin
      s_axi_awvalid <= 1'b0;
      s_axi_awaddr <= random_axi[11:0];
    end
    if (access_write && !w_done && w_delay <= 0) begin
      s_axi_wvalid <= 1'b1;
      s_axi_wdata <= data;
      s_axi_wstrb <= (op == OP_WRITE) ? argument[7:4] : 4'hF;
    end else begin
      s_axi_wvalid <= 1'b0;
      s_axi_wdata <= {random_axi[15:0], random_axi[31:16]};
      s_axi_wstrb <= random_axi[23:20];
    end
    if (access_read && !ar_done && ar_delay <= 0) begin
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= aux[11:0];
    end else begin
      s_axi_arvalid <= 1'b0;
      s_axi_araddr <= random_axi[27:16];
    end
    aw_delay--;
    w_delay--;
    ar_delay--;
  endtask

  // Start an access from the current command
  task automatic start_access(input bit write, input bit read);
    access_write = write;
    access_read = read;
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    aw_delay = (op == OP_WRITE) ? int'(argument[11:8]) : 0;
    w_delay = (op == OP_WRITE) ? int'(argument[15:12]) : 0;
    ar_delay = (op == OP_READ) ? int'(argument[11:8]) : 0;
    access_edges = 0;
    reset_after_read = (op == OP_AXI_RESET_DURING_READ) ? int'(argument) : -1;
    state = S_ACCESS;
    drive_access();
  endtask

  // Check the outcome of the finished access
  task automatic finish_access();
    if (!loaded) begin
      identify();
      return;
    end
    case (op)
      OP_WRITE:
        if (write_response !== argument[1:0])
          fail($sformatf("write 0x%08h to 0x%03h: response %0d, expected %0d", data, aux[11:0], write_response,
                         argument[1:0]));
      OP_READ:
        if (read_response !== argument[1:0])
          fail($sformatf("read of 0x%03h: response %0d, expected %0d", aux[11:0], read_response, argument[1:0]));
        else if ((read_data & mask) !== (data & mask))
          fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", aux[11:0], read_data,
                         data, mask));
      OP_WRITE_READ:
        if (write_response !== argument[1:0] || read_response !== argument[3:2])
          fail($sformatf("write and read of 0x%03h together: responses %0d and %0d, expected %0d and %0d",
                         aux[11:0], write_response, read_response, argument[1:0], argument[3:2]));
        else if (read_data !== mask)
          fail($sformatf("write and read of 0x%03h together: read 0x%08h, expected 0x%08h", aux[11:0],
                         read_data, mask));
      OP_POLL:
        if ((read_data & mask) !== (data & mask) || read_response !== 2'b00) begin
          if (poll_tries < int'(argument)) begin
            poll_tries++;
            start_access(1'b0, 1'b1);
            return;
          end
          fail($sformatf("poll of 0x%03h: still 0x%08h after %0d reads, waiting for 0x%08h under 0x%08h",
                         aux[11:0], read_data, poll_tries, data, mask));
        end
      default: ;
    endcase
    state = S_IDLE;
    pc++;
  endtask

  // Take K from the ID read after reset and load the cases for it
  task automatic identify();
    logic [31:0] offset;

    offset = read_data - ID_BASE;
    if (read_response !== 2'b00 || read_data[31:8] !== ID_BASE[31:8] || offset < 2 || offset > 4) begin
      fail($sformatf("ID read after reset: 0x%08h with response %0d, expected 0x%08h + K, K = 2 to 4", read_data,
                     read_response, ID_BASE));
      finish_run();
      return;
    end
    illuminants = int'(offset);
    load_case();
    if (!finishing) begin
      state = S_IDLE;
      pc = 1;
    end
  endtask

  // Run commands until one has to wait
  task automatic fetch();
    logic [127:0] command;

    while (state == S_IDLE && !finishing) begin
      if (pc > command_count) begin
        fail("script has no end");
        finish_run();
        return;
      end
      command = script[pc];
      op = command[127:120];
      argument = command[119:88];
      aux = command[87:64];
      data = command[63:32];
      mask = command[31:0];

      case (op)
        OP_WRITE:
          start_access(1'b1, 1'b0);
        OP_READ:
          start_access(1'b0, 1'b1);
        OP_WRITE_READ:
          start_access(1'b1, 1'b1);
        OP_POLL: begin
          poll_tries = 1;
          start_access(1'b0, 1'b1);
        end
        OP_AXI_RESET_DURING_READ:
          start_access(1'b0, 1'b1);
        OP_WAIT_IN:
          state = S_WAIT_IN;
        OP_WAIT_OUT:
          state = S_WAIT_OUT;
        OP_WAIT_CLK: begin
          wait_until = cycle + longint'(argument);
          state = S_WAIT_CLK;
        end
        OP_PIX_LIMIT: begin
          in_limit <= int'(argument);
          pc++;
        end
        OP_IN_MODE: begin
          bubble_percent <= int'(argument);
          pc++;
        end
        OP_OUT_MODE: begin
          out_mode <= int'(argument);
          pc++;
        end
        OP_AXI_READY: begin
          axi_ready_percent = int'(argument);
          pc++;
        end
        OP_CORE_RESET_ON: begin
          $display("bench: rst_n asserted at cycle %0d, %0d pixels in, %0d out", cycle, in_index_seen,
                   out_index_seen);
          rst_n <= 1'b0;
          pc++;
        end

        // move both streams to the next segment while in reset, release at the next edge
        OP_CORE_RESET_OFF: begin
          jump_to <= int'(argument);
          jump_request <= jump_request + 1;
          state = S_RELEASE;
        end
        OP_AXI_RESET_ON: begin
          $display("bench: axi_rst_n asserted at cycle %0d", cycle);
          axi_rst_n <= 1'b0;
          pc++;
        end
        OP_AXI_RESET_OFF: begin
          $display("bench: axi_rst_n released at cycle %0d", cycle);
          axi_rst_n <= 1'b1;
          axi_accept_watch = aux[0];
          pc++;
        end
        OP_FIGURES: begin
          if (accepted < 2 || latency_max < 0) begin
            fail("no pixels to measure");
          end else begin
            $display("FIGURE throughput_mpix_s %0.1f",
                     850.0 * real'(accepted) / real'(last_accept - first_accept + 1));
            $display("FIGURE latency_cycles %0d", latency_max);
            if (latency_min != latency_max)
              fail($sformatf("latency is not fixed: %0d to %0d cycles", latency_min, latency_max));
          end
          pc++;
        end
        OP_NOTE: begin
          $display("bench: %s", note_text(command[119:0]));
          pc++;
        end
        OP_END: begin
          wait_until = cycle + 64;
          state = S_END;
        end
        default: begin
          fail($sformatf("unknown script operation 0x%02h at %0d", op, pc));
          finish_run();
        end
      endcase
    end
  endtask

  // Script, AXI master and axi_clk-domain checks
  always @(posedge axi_clk) begin
    bit reset_effect;
    bit after_release;

    // count edges since axi_rst_n fell, and since it rose
    if (!axi_rst_n) begin
      axi_low_edges++;
      axi_rise_edges = 0;
    end else if (axi_low_edges > 0) begin
      axi_low_edges = 0;
      axi_rise_edges = 1;
    end else if (axi_rise_edges > 0 && axi_rise_edges < 1000) begin
      axi_rise_edges++;
    end
    if (axi_low_edges == 3)
      axi_started = 1'b1;
    reset_effect = axi_low_edges >= 3;
    after_release = axi_rise_edges >= 1 && axi_rise_edges <= 2;

    // slave readies and valids stay low while axi_rst_n is in effect
    if (axi_started && (reset_effect || after_release)) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("AXI ready high with axi_rst_n in effect (aw %b w %b ar %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready));
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail($sformatf("AXI response valid with axi_rst_n in effect (b %b r %b)", s_axi_bvalid, s_axi_rvalid));
    end

    // an access in progress is dropped by the reset
    if (axi_low_edges == 3) begin
      if (write_waiting)
        writes_dropped++;
      if (read_waiting)
        reads_dropped++;
      write_waiting = 1'b0;
      read_waiting = 1'b0;
    end

    // the access presented as axi_rst_n rose is taken as soon as the readies rise
    if (axi_accept_watch && axi_rise_edges > 0) begin
      if ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_arvalid && s_axi_arready === 1'b1)) begin
        if (axi_rise_edges < 3 || axi_rise_edges > 4)
          fail($sformatf("access after axi_rst_n taken %0d edges after the release", axi_rise_edges));
        else
          $display("bench: access presented as axi_rst_n rose taken %0d edges after the release", axi_rise_edges);
        axi_accept_watch = 1'b0;
      end else if (axi_rise_edges > 4) begin
        fail("the access presented as axi_rst_n rose was not taken within four edges");
        axi_accept_watch = 1'b0;
      end
    end

    // responses stay until taken
    if (axi_started && b_held && axi_low_edges < 3 && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_resp))
      fail("B response changed or fell before it was taken");
    if (axi_started && r_held && axi_low_edges < 3
        && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held_data))
      fail("R response changed or fell before it was taken");
    b_held = axi_started && s_axi_bvalid === 1'b1 && !s_axi_bready;
    b_held_resp = s_axi_bresp;
    r_held = axi_started && s_axi_rvalid === 1'b1 && !s_axi_rready;
    r_held_data = {s_axi_rresp, s_axi_rdata};

    // exactly one response for every access
    if (axi_started && s_axi_bvalid === 1'b1 && s_axi_bready) begin
      b_seen++;
      if (!write_waiting)
        fail("B response with no write outstanding");
      else if (state == S_ACCESS && access_write) begin
        b_done = 1'b1;
        write_response = s_axi_bresp;
      end
      write_waiting = 1'b0;
    end
    if (axi_started && s_axi_rvalid === 1'b1 && s_axi_rready) begin
      r_seen++;
      if (!read_waiting)
        fail("R response with no read outstanding");
      else if (state == S_ACCESS && access_read) begin
        r_done = 1'b1;
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
      end
      read_waiting = 1'b0;
    end

    // address and data handshakes of the access in progress
    if (state == S_ACCESS) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready === 1'b1 && !ar_done) begin
        ar_done = 1'b1;
        reads_issued++;
        read_waiting = 1'b1;
      end
      if (access_write && aw_done && w_done && !write_waiting && !b_done) begin
        writes_issued++;
        write_waiting = 1'b1;
      end
    end

    // script
    case (state)
      S_BOOT: begin
        boot_edges++;
        if (boot_edges == 8) begin
          rst_n <= 1'b1;
          axi_rst_n <= 1'b1;
        end
        // read ID to learn K, then load the cases for it
        if (boot_edges >= 12) begin
          op = OP_READ;
          argument = '0;
          aux = '0;
          data = '0;
          mask = '0;
          start_access(1'b0, 1'b1);
        end
      end

      S_ACCESS: begin
        access_edges++;
        if (access_edges > AXI_TIMEOUT) begin
          fail($sformatf("access to 0x%03h not finished after %0d axi_clk cycles", aux[11:0], AXI_TIMEOUT));
          finish_run();
        end
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_arvalid <= 1'b0;
        if (reset_after_read >= 0 && ar_done) begin
          if (reset_after_read == 0) begin
            $display("bench: axi_rst_n asserted at cycle %0d with a read in progress", cycle);
            axi_rst_n <= 1'b0;
            state = S_IDLE;
            pc++;
          end
          reset_after_read--;
        end else if ((!access_write || b_done) && (!access_read || r_done)) begin
          finish_access();
        end else begin
          drive_access();
        end
      end

      S_WAIT_IN:
        if (in_index_seen >= int'(argument)) begin
          state = S_IDLE;
          pc++;
        end

      S_WAIT_OUT:
        if (out_index_seen >= int'(argument)) begin
          state = S_IDLE;
          pc++;
        end

      S_WAIT_CLK:
        if (cycle >= wait_until) begin
          state = S_IDLE;
          pc++;
        end

      S_RELEASE: begin
        $display("bench: rst_n released at cycle %0d", cycle);
        rst_n <= 1'b1;
        if (aux[0])
          core_watch_request <= core_watch_request + 1;
        state = S_IDLE;
        pc++;
      end

      S_END:
        if (cycle >= wait_until) begin
          state = S_DONE;
          close_frame();
          if (in_index != pixel_count || out_index != pixel_count)
            fail($sformatf("%0d pixels accepted and %0d delivered of %0d", in_index, out_index, pixel_count));
          if (write_waiting || read_waiting)
            fail("AXI access still waiting for its response");
          if (b_seen != writes_issued - writes_dropped || r_seen != reads_issued - reads_dropped)
            fail($sformatf("%0d writes and %0d reads, %0d B and %0d R responses", writes_issued - writes_dropped,
                           reads_issued - reads_dropped, b_seen, r_seen));
          if (has_alternative)
            $display("bench: %0d frames as expected, %0d with the other settings", frames_expected,
                     frames_alternative);
          finish_run();
        end

      default: ;
    endcase
    if (state == S_IDLE)
      fetch();

    // response readies for the next cycle
    random_axi = xorshift(random_axi);
    s_axi_bready <= axi_ready_percent == 0 || (random_axi % 100) >= axi_ready_percent;
    random_axi = xorshift(random_axi);
    s_axi_rready <= axi_ready_percent == 0 || (random_axi % 100) >= axi_ready_percent;
  end

endmodule
