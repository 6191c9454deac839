// ============================================================================
// ipr_tb.sv : self-checking top-level testbench of ipr
// ============================================================================

module ipr_tb #(
  parameter int IQ_LANES = 8
);

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic         coef_valid = 1'b0;
  logic         coef_ready;
  logic         coef_header = 1'b0;
  logic [127:0] coef_data = '0;
  logic         inter_valid = 1'b0;
  logic         inter_ready;
  logic         inter_mb_start = 1'b0;
  logic         inter_pic_start = 1'b0;
  logic [2:0]   inter_pic_id = '0;
  logic [127:0] inter_data = '0;
  logic         recon_valid;
  logic         recon_ready = 1'b0;
  logic [4:0]   recon_block;
  logic         recon_pic_start;
  logic         recon_mb_end;
  logic         recon_pic_end;
  logic [127:0] recon_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Lane count is passed on only by the sim-lanes builds
`ifdef IPR_TB_LANES
  ipr #(.IQ_LANES(IQ_LANES)) dut (.*);
`else
  ipr dut (.*);
`endif

  logic judge = 1'b0;
  logic cfg_judge = 1'b0;
  int   protocol_errors;

  ipr_protocol_check check (
    .clk, .rst_n, .cfg_clk, .cfg_rst_n, .judge, .cfg_judge,
    .coef_valid, .coef_ready, .coef_header, .coef_data,
    .inter_valid, .inter_ready, .inter_mb_start, .inter_pic_start, .inter_pic_id, .inter_data,
    .recon_valid, .recon_ready, .recon_block, .recon_pic_start, .recon_mb_end, .recon_pic_end, .recon_data,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .violations (protocol_errors)
  );

  // ==========================================================================
  // Interface constants
  // ==========================================================================

  localparam int          PIC_FIRST_BIT  = 5;
  localparam int          PIC_LAST_BIT   = 6;
  localparam int          PIC_ID_BIT     = 125;
  localparam logic [2:0]  KIND_INTER     = 3'd4;
  localparam logic [2:0]  KIND_SKIP      = 3'd5;

  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_CTRL      = 8'h01;
  localparam logic [7:0]  ADDR_STATUS    = 8'h02;
  localparam logic [7:0]  ADDR_PIC_CFG   = 8'h03;
  localparam logic [7:0]  ADDR_MB_COUNT  = 8'h04;
  localparam logic [7:0]  ADDR_SL4       = 8'h40;
  localparam logic [7:0]  ADDR_SL8_INTRA = 8'h58;
  localparam logic [7:0]  ADDR_SL8_INTER = 8'h68;
  localparam logic [7:0]  ADDR_SL_LAST   = 8'h77;

  localparam logic [31:0] ID_VALUE       = 32'h4950_5201;
  localparam logic [31:0] PIC_CFG_RESET  = 32'h0000_0177;
  localparam logic [31:0] LIST_RESET     = 32'h1010_1010;

  localparam int          PIC_OPEN       = 0;
  localparam int          START_ARMED    = 1;
  localparam int          DROPPED        = 4;
  localparam int          TRUNCATED      = 5;
  localparam int          ABORTED        = 6;
  localparam int          INTER_LOST     = 7;
  localparam logic [31:0] STATUS_MASK    = 32'h0000_00f3;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  localparam int  MAX_LINES       = 1 << 16;
  localparam int  MAX_PICTURES    = 16;
  localparam int  NO_LIMIT        = 1 << 30;
  localparam int  MAX_WRITES      = 1 << 12;
  localparam int  WATCHDOG_CYCLES = 50000;
  localparam int  ERROR_LIMIT     = 30;
  localparam int  ACK_RISE_LIMIT  = 8;
  localparam int  ACK_FALL_LIMIT  = 16;
  localparam real CFG_HALF_NS     = 10.0;
  localparam real CFG_PHASE_NS    = 7.3;

  // Required sustained rate, and the one of a build whose quantizer takes two passes
  localparam int  MB_CYCLES_LIMIT = (IQ_LANES >= 8) ? 64 : 96;

  // Cycles over the middle 24 macroblocks of each picture of the rate case
  // at 8 lanes: intra 4x4, 8x8, 16x16, PCM, inter, inter 8x8, skip. A change
  // of the RTL that moves one of them must come with new figures here and
  // in the rate table of the specification.
  localparam int  RATE_PICTURES = 7;
  localparam int  RATE_WINDOW_CYCLES [RATE_PICTURES] = '{1212, 1320, 1296, 1188, 1212, 1440, 682};

  // The same at 4 lanes, where five kinds miss the 96 cycles required
  localparam int  RATE_WINDOW_CYCLES_4_LANES [RATE_PICTURES] = '{2328, 2328, 2448, 1188, 2328, 2400, 682};

  // ==========================================================================
  // Run settings and verdict
  // ==========================================================================

  string test_name = "";
  string cases_dir = "tests/cases";
  string case_name = "";
  real   period_ns = 0.0;
  int    errors = 0;
  int    planned_before = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void abort(input string text);
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    $display("BENCH FAIL: run %s stopped", test_name);
    $error("run %s stopped: %s", test_name, text);
    $finish;
  endfunction

  function automatic void verdict(input bit pass, input string check);
    if (pass) begin
      $display("PASS: %s", check);
    end else begin
      error({"FAIL: ", check});
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Odd phase offset keeps the two clocks from lining up. The clock waits
  // for its first edge time, which the core_reset run sets later than the
  // others do.
  realtime cfg_phase_ns = 0.0;

  initial begin : register_clock
    wait (cfg_phase_ns > 0.0);
    #(cfg_phase_ns);
    forever begin
      #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  // One bit above each line format marks a line that the file did not fill
  localparam logic [135:0] NO_LINE  = {1'b1, 135'd0};
  localparam logic [47:0]  NO_WRITE = {1'b1, 47'd0};
  localparam logic [35:0]  NO_COUNT = {1'b1, 35'd0};

  logic [135:0] coef_mem   [MAX_LINES];
  logic [135:0] inter_mem  [MAX_LINES];
  logic [135:0] expect_mem [MAX_LINES];
  logic [47:0]  regs_mem   [MAX_WRITES];
  logic [35:0]  count_mem  [8];
  logic [35:0]  status_mem [MAX_PICTURES + 1];
  int           coef_lines;
  int           inter_lines;
  int           expect_lines;
  int           regs_lines;

  typedef struct {
    int         header;
    int         beats;
    int         inter_line;
    int         picture;
    logic [2:0] kind;
    bit         field;
    bit         bottom;
    bit         t8x8;
  } macroblock_t;

  typedef struct {
    int         first;
    int         count;
    bit         settings;
    logic [2:0] id;
    int         inter_first;
    int         inter_count;
  } picture_t;

  // Inter stream replayed line by line as the case holds it, without the
  // framing of one macroblock to 24 beats, and status.hex read
  bit free_inter = 1'b0;
  int cut_lines [$];
  int cut_mbs [$];

  macroblock_t macroblocks [$];
  picture_t    pictures [$];

  function automatic string file_of(input string name);
    return {cases_dir, "/", case_name, "/", name};
  endfunction

  task automatic need_file(input string name);
    int handle;
    handle = $fopen(file_of(name), "r");
    if (handle == 0) begin
      abort($sformatf("case file %s is missing", file_of(name)));
    end
    $fclose(handle);
  endtask

  function automatic string kind_name(input logic [2:0] kind);
    case (kind)
      3'd0:    return "intra 4x4";
      3'd1:    return "intra 8x8";
      3'd2:    return "intra 16x16";
      3'd3:    return "PCM";
      3'd4:    return "inter";
      3'd5:    return "skip";
      default: return "bad kind";
    endcase
  endfunction

  function automatic string mb_name(input int index);
    macroblock_t mb;
    string       form;
    mb = macroblocks[index];
    form = mb.field ? "field" : "frame";
    form = {form, mb.bottom ? " bottom" : " top"};
    return $sformatf("macroblock %0d (picture %0d, number %0d in it, %s, %s, coef.hex line %0d)",
                     index, mb.picture, index - pictures[mb.picture].first, kind_name(mb.kind), form, mb.header + 1);
  endfunction

  task automatic load_case();
    string where;

    foreach (count_mem[i]) count_mem[i] = NO_COUNT;
    for (int i = 0; i < MAX_LINES; i++) begin
      coef_mem[i]   = NO_LINE;
      inter_mem[i]  = NO_LINE;
      expect_mem[i] = NO_LINE;
    end
    foreach (regs_mem[i]) regs_mem[i] = NO_WRITE;

    need_file("count.hex");
    need_file("coef.hex");
    need_file("inter.hex");
    need_file("expect.hex");
    need_file("regs.hex");

    // Line counts
    $readmemh(file_of("count.hex"), count_mem);
    for (int i = 0; i < 4; i++) begin
      if (count_mem[i][35:32] != 4'd0) begin
        abort($sformatf("%s has no valid line %0d", file_of("count.hex"), i + 1));
      end
    end
    if (count_mem[4] != NO_COUNT) begin
      abort($sformatf("%s has more than four lines", file_of("count.hex")));
    end
    coef_lines   = int'(count_mem[0][31:0]);
    inter_lines  = int'(count_mem[1][31:0]);
    expect_lines = int'(count_mem[2][31:0]);
    regs_lines   = int'(count_mem[3][31:0]);
    if (coef_lines >= MAX_LINES || inter_lines >= MAX_LINES || expect_lines >= MAX_LINES || regs_lines >= MAX_WRITES) begin
      abort($sformatf("case %s is larger than the bench holds", case_name));
    end

    // Line contents
    $readmemh(file_of("coef.hex"), coef_mem);
    $readmemh(file_of("inter.hex"), inter_mem);
    $readmemh(file_of("expect.hex"), expect_mem);
    $readmemh(file_of("regs.hex"), regs_mem);
    for (int i = 0; i <= coef_lines; i++) begin
      if ((i < coef_lines) ? (coef_mem[i][135:129] != 0) : (coef_mem[i] != NO_LINE)) begin
        abort($sformatf("%s line %0d does not agree with count.hex or its format", file_of("coef.hex"), i + 1));
      end
    end
    for (int i = 0; i <= inter_lines; i++) begin
      if ((i < inter_lines) ? (inter_mem[i][135:133] != 0) : (inter_mem[i] != NO_LINE)) begin
        abort($sformatf("%s line %0d does not agree with count.hex or its format", file_of("inter.hex"), i + 1));
      end
    end
    for (int i = 0; i <= expect_lines; i++) begin
      if ((i < expect_lines) ? (expect_mem[i][135] != 0 || expect_mem[i][132:128] != 5'(i % 24)) : (expect_mem[i] != NO_LINE)) begin
        abort($sformatf("%s line %0d does not agree with count.hex or its format", file_of("expect.hex"), i + 1));
      end
    end
    for (int i = 0; i <= regs_lines; i++) begin
      if ((i < regs_lines) ? (regs_mem[i][47:44] != 0) : (regs_mem[i] != NO_WRITE)) begin
        abort($sformatf("%s line %0d does not agree with count.hex or its format", file_of("regs.hex"), i + 1));
      end
    end

    // Macroblocks and pictures
    macroblocks.delete();
    pictures.delete();
    begin
      int  inter_next = 0;
      bit  open = 1'b0;
      bit  inter_seen = 1'b0;
      for (int i = 0; i < coef_lines; i++) begin
        logic [127:0] beat;
        beat = coef_mem[i][127:0];
        if (!coef_mem[i][128]) begin
          if (i == 0) begin
            abort($sformatf("%s does not begin with a header", file_of("coef.hex")));
          end
          macroblocks[macroblocks.size() - 1].beats++;
          continue;
        end
        where = $sformatf("%s line %0d", file_of("coef.hex"), i + 1);
        if (beat[2:0] > 3'd5) begin
          abort($sformatf("%s: kind %0d is not sent", where, beat[2:0]));
        end
        if (beat[PIC_FIRST_BIT]) begin
          pictures.push_back('{first: macroblocks.size(), count: 0, settings: 1'b0, id: beat[PIC_ID_BIT +: 3],
                               inter_first: -1, inter_count: 0});
          open = 1'b1;
          inter_seen = 1'b0;
        end else if (!open) begin
          abort($sformatf("%s: header outside a picture, which the bench does not replay", where));
        end

        // Files written before picture numbers existed fail here or at the block checks below
        if (beat[PIC_ID_BIT +: 3] != pictures[pictures.size() - 1].id) begin
          abort($sformatf("%s: pic_id %0d differs from %0d of the picture's first header", where,
                          beat[PIC_ID_BIT +: 3], pictures[pictures.size() - 1].id));
        end
        if (beat[PIC_FIRST_BIT] && pictures.size() > 1 && beat[PIC_ID_BIT +: 3] != pictures[pictures.size() - 2].id + 3'd1) begin
          abort($sformatf("%s: pic_id %0d is not one more than %0d of the picture before, so the case has no picture numbers",
                          where, beat[PIC_ID_BIT +: 3], pictures[pictures.size() - 2].id));
        end
        macroblocks.push_back('{header: i, beats: 1, inter_line: -1, picture: pictures.size() - 1,
                                kind: beat[2:0], field: beat[3], bottom: beat[4], t8x8: beat[7]});
        pictures[pictures.size() - 1].count++;
        if (beat[PIC_LAST_BIT]) begin
          open = 1'b0;
        end
        if ((beat[2:0] == KIND_INTER || beat[2:0] == KIND_SKIP) && free_inter) begin
          pictures[pictures.size() - 1].inter_first = 0;
        end else if (beat[2:0] == KIND_INTER || beat[2:0] == KIND_SKIP) begin
          if (inter_next + 24 > inter_lines) begin
            abort($sformatf("%s: inter.hex ends before this macroblock's 24 beats", where));
          end
          for (int k = 0; k < 24; k++) begin
            if (inter_mem[inter_next + k][128] != (k == 0) || inter_mem[inter_next + k][129] != (k == 0 && !inter_seen)) begin
              abort($sformatf("%s line %0d: mb_start or pic_start is misplaced", file_of("inter.hex"), inter_next + k + 1));
            end
            if (inter_mem[inter_next + k][132:130] != beat[PIC_ID_BIT +: 3]) begin
              abort($sformatf("%s line %0d: inter_pic_id %0d in bits [132:130] differs from pic_id %0d of its macroblock",
                              file_of("inter.hex"), inter_next + k + 1, inter_mem[inter_next + k][132:130], beat[PIC_ID_BIT +: 3]));
            end
          end
          macroblocks[macroblocks.size() - 1].inter_line = inter_next;
          inter_next += 24;
          inter_seen = 1'b1;
        end
      end
      if (free_inter) begin
        split_inter();
      end else if (inter_next != inter_lines) begin
        abort($sformatf("%s has %0d lines, the macroblocks take %0d", file_of("inter.hex"), inter_lines, inter_next));
      end
      if (expect_lines != 24 * macroblocks.size()) begin
        abort($sformatf("%s has %0d lines for %0d macroblocks", file_of("expect.hex"), expect_lines, macroblocks.size()));
      end
      for (int m = 0; m < macroblocks.size(); m++) begin
        for (int k = 1; k < 24; k++) begin
          if (expect_mem[24 * m + k][133] != expect_mem[24 * m][133]) begin
            abort($sformatf("%s line %0d: picture end differs within a macroblock", file_of("expect.hex"), 24 * m + k + 1));
          end
        end
        for (int k = 0; k < 24; k++) begin
          if (expect_mem[24 * m + k][134] != coef_mem[macroblocks[m].header][PIC_FIRST_BIT]) begin
            abort($sformatf("%s line %0d: picture start bit 134 is %b, the header's pic_first is %b",
                            file_of("expect.hex"), 24 * m + k + 1, expect_mem[24 * m + k][134],
                            coef_mem[macroblocks[m].header][PIC_FIRST_BIT]));
          end
        end
      end
    end

    // Register writes
    for (int i = 0; i < regs_lines; i++) begin
      int picture;
      picture = int'(regs_mem[i][43:40]);
      if (picture >= pictures.size()) begin
        abort($sformatf("%s line %0d names picture %0d of %0d", file_of("regs.hex"), i + 1, picture, pictures.size()));
      end
      pictures[picture].settings = 1'b1;
    end

    if (free_inter) begin
      load_status();
    end

    $display("case %s: %0d pictures, %0d macroblocks, %0d coefficient beats, %0d inter beats, %0d register writes",
             case_name, pictures.size(), macroblocks.size(), coef_lines, inter_lines, regs_lines);
  endtask

  // Inter lines of each picture with inter macroblocks, from one
  // inter_pic_start beat to the next
  task automatic split_inter();
    int p;
    int beats;
    int started;
    p = -1;
    beats = 0;
    started = 0;
    cut_lines.delete();
    cut_mbs.delete();
    for (int i = 0; i < inter_lines; i++) begin
      if (inter_mem[i][128] || inter_mem[i][129]) begin
        if (i > 0 && beats < 24) begin
          if (inter_mem[i][129]) begin
            abort($sformatf("%s line %0d: a picture's first beat cuts the last macroblock of the picture before, which the bench holds back until that picture has drained",
                            file_of("inter.hex"), i + 1));
          end
          cut_lines.push_back(i);
          cut_mbs.push_back(inter_mb(p, started - 1));
        end
        beats = 0;
        started++;
      end
      beats++;
      if (!inter_mem[i][129]) begin
        if (p < 0) begin
          abort($sformatf("%s line %0d: the stream does not begin with inter_pic_start", file_of("inter.hex"), i + 1));
        end
        pictures[p].inter_count++;
        continue;
      end
      p++;
      while (p < pictures.size() && pictures[p].inter_first < 0) p++;
      if (p == pictures.size()) begin
        abort($sformatf("%s line %0d: inter_pic_start beyond the pictures with inter macroblocks", file_of("inter.hex"), i + 1));
      end
      if (inter_mem[i][132:130] != pictures[p].id) begin
        abort($sformatf("%s line %0d: inter_pic_start with inter_pic_id %0d in picture %0d of pic_id %0d",
                        file_of("inter.hex"), i + 1, inter_mem[i][132:130], p, pictures[p].id));
      end
      pictures[p].inter_first = i;
      pictures[p].inter_count = 1;
      started = 1;
    end
    foreach (pictures[q]) begin
      if (pictures[q].inter_first >= 0 && pictures[q].inter_count == 0) begin
        abort($sformatf("%s has no inter_pic_start for picture %0d", file_of("inter.hex"), q));
      end
    end
  endtask

  // Macroblock of the n-th inter or skip header of a picture
  function automatic int inter_mb(input int picture, input int n);
    int seen;
    seen = 0;
    for (int m = pictures[picture].first; m < pictures[picture].first + pictures[picture].count; m++) begin
      if (macroblocks[m].kind == KIND_INTER || macroblocks[m].kind == KIND_SKIP) begin
        if (seen == n) begin
          return m;
        end
        seen++;
      end
    end
    abort($sformatf("picture %0d of case %s has more inter macroblocks in inter.hex than headers", picture, case_name));
    return -1;
  endfunction

  // STATUS after each picture has drained, one line a picture
  task automatic load_status();
    need_file("status.hex");
    foreach (status_mem[i]) status_mem[i] = NO_COUNT;
    $readmemh(file_of("status.hex"), status_mem);
    if (pictures.size() > MAX_PICTURES) begin
      abort($sformatf("case %s has more pictures than status.hex can hold", case_name));
    end
    for (int i = 0; i <= pictures.size(); i++) begin
      if ((i < pictures.size()) ? (status_mem[i][35:32] != 4'd0) : (status_mem[i] != NO_COUNT)) begin
        abort($sformatf("%s line %0d does not agree with the %0d pictures of the case", file_of("status.hex"), i + 1, pictures.size()));
      end
    end
  endtask

  // ==========================================================================
  // Replay plan
  // ==========================================================================

  typedef struct {
    int mb;
    int header_at;
    int inter_at;
    bit truncated;
    bit framing_only;
    bit zero_inter;
  } expected_t;

  typedef struct {
    int picture;
    bit settings;
    int first_expected;
    int inter_end;
  } slot_t;

  int        coef_plan [$];
  int        inter_plan [$];
  expected_t expected [$];
  slot_t     slots [$];
  longint    first_block_cycle [];

  // Without its last macroblock a picture is truncated, and no block of it
  // carries recon_pic_end. The macroblock before it can also be cut after
  // half its level beats. It is still accepted and leaves, with samples that
  // the lost levels leave open, so only its framing is compared.
  function automatic void plan_picture(input int picture, input bit settings, input bit drop_last, input bit cut_last = 1'b0);
    int last;
    int beats;
    slots.push_back('{picture: picture, settings: settings, first_expected: expected.size(), inter_end: 0});
    last = pictures[picture].first + pictures[picture].count - (drop_last ? 2 : 1);
    for (int m = pictures[picture].first; m <= last; m++) begin
      expected.push_back('{mb: m, header_at: coef_plan.size(), inter_at: macroblocks[m].inter_line >= 0 ? inter_plan.size() : -1,
                           truncated: drop_last, framing_only: cut_last && m == last, zero_inter: 1'b0});
      beats = macroblocks[m].beats;
      if (cut_last && m == last) begin
        if (beats < 3) begin
          abort($sformatf("%s has %0d level beats, too few to cut", mb_name(m), beats - 1));
        end
        beats = 1 + (beats - 1) / 2;
      end
      for (int i = 0; i < beats; i++) begin
        coef_plan.push_back(macroblocks[m].header + i);
      end
      if (macroblocks[m].inter_line >= 0) begin
        for (int i = 0; i < 24; i++) begin
          inter_plan.push_back(macroblocks[m].inter_line + i);
        end
      end
    end
    if (free_inter) begin
      for (int i = 0; i < pictures[picture].inter_count; i++) begin
        inter_plan.push_back(pictures[picture].inter_first + i);
      end
    end
    slots[slots.size() - 1].inter_end = inter_plan.size();
  endfunction

  function automatic void plan_case();
    foreach (pictures[p]) begin
      plan_picture(p, pictures[p].settings, 1'b0);
    end
  endfunction

  // ==========================================================================
  // Sources
  // ==========================================================================

  bit sources_on  = 1'b0;
  bit coef_hold   = 1'b0;
  bit inter_hold  = 1'b0;
  int coef_sent   = 0;
  int inter_sent  = 0;
  int coef_limit  = 0;
  int inter_limit = 0;

  // Gap rates are per mille of the cycles where a beat could be offered
  int coef_gap_rate  = 0;
  int coef_gap_max   = 1;
  int coef_idle      = 0;
  int inter_gap_rate = 0;
  int inter_gap_max  = 1;
  int inter_idle     = 0;

  function automatic bit roll(input int per_mille);
    return per_mille > 0 && $urandom_range(999) < per_mille;
  endfunction

  always @(posedge clk) begin : coef_source
    if (coef_valid && coef_ready) begin
      coef_sent++;
    end
    if (!coef_valid || coef_ready) begin
      if (coef_hold) begin
        coef_valid <= 1'b0;
      end else if (coef_idle > 0) begin
        coef_idle--;
        coef_valid <= 1'b0;
      end else if (roll(coef_gap_rate)) begin
        coef_idle = $urandom_range(coef_gap_max - 1);
        coef_valid <= 1'b0;
      end else if (sources_on && coef_sent < coef_plan.size() && coef_sent < coef_limit) begin
        coef_valid  <= 1'b1;
        coef_header <= coef_mem[coef_plan[coef_sent]][128];
        coef_data   <= coef_mem[coef_plan[coef_sent]][127:0];
      end else begin
        coef_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin : inter_source
    if (inter_valid && inter_ready) begin
      inter_sent++;
    end
    if (!inter_valid || inter_ready) begin
      if (inter_hold) begin
        inter_valid <= 1'b0;
      end else if (inter_idle > 0) begin
        inter_idle--;
        inter_valid <= 1'b0;
      end else if (roll(inter_gap_rate)) begin
        inter_idle = $urandom_range(inter_gap_max - 1);
        inter_valid <= 1'b0;
      end else if (sources_on && inter_sent < inter_plan.size() && inter_sent < inter_limit) begin
        inter_valid     <= 1'b1;
        inter_pic_start <= inter_mem[inter_plan[inter_sent]][129];
        inter_mb_start  <= inter_mem[inter_plan[inter_sent]][128];
        inter_pic_id    <= inter_mem[inter_plan[inter_sent]][132:130];
        inter_data      <= inter_mem[inter_plan[inter_sent]][127:0];
      end else begin
        inter_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Output sink and scoreboard
  // ==========================================================================

  bit          ready_hold     = 1'b0;
  int          ready_gap_rate = 0;
  int          ready_gap_max  = 1;
  int          ready_idle     = 0;
  int          out_index      = 0;
  int          resume_index   = 0;
  logic [23:0] out_seen       = '0;
  int          blocks_taken   = 0;
  int          mbs_done       = 0;
  int          mbs_compared   = 0;
  int          mismatches     = 0;

  always @(posedge clk) begin : sink
    if (ready_hold || !judge) begin
      recon_ready <= 1'b0;
    end else if (ready_idle > 0) begin
      ready_idle--;
      recon_ready <= 1'b0;
    end else if (roll(ready_gap_rate)) begin
      ready_idle = $urandom_range(ready_gap_max - 1);
      recon_ready <= 1'b0;
    end else begin
      recon_ready <= 1'b1;
    end
  end

  function automatic void compare_block();
    int           mb;
    int           block;
    logic [127:0] want;
    bit           last;
    bit           want_end;
    bit           want_start;

    blocks_taken++;
    if (out_index >= expected.size()) begin
      error($sformatf("block %0d left after the last expected macroblock", recon_block));
      return;
    end
    mb = expected[out_index].mb;
    block = int'(recon_block);
    if (out_seen == 0) begin
      first_block_cycle[out_index] = cycle;
    end
    if (block > 23) begin
      error($sformatf("%s: block index %0d is out of range", mb_name(mb), block));
      return;
    end
    if (out_seen[block]) begin
      error($sformatf("%s: block %0d left twice", mb_name(mb), block));
      return;
    end
    want_start = out_seen == '0 && expect_mem[24 * mb][134];
    if (recon_pic_start !== want_start) begin
      error($sformatf("%s block %0d: recon_pic_start is %b, expected %b", mb_name(mb), block, recon_pic_start, want_start));
    end
    out_seen[block] = 1'b1;
    want = expect_mem[24 * mb + block][127:0];
    if (expected[out_index].zero_inter) begin
      compare_zero_inter(mb, block);
    end else if (!expected[out_index].framing_only && recon_data != want) begin
      mismatches++;
      for (int s = 0; s < 16; s++) begin
        if (recon_data[8 * s +: 8] != want[8 * s +: 8]) begin
          error($sformatf("%s block %0d: expected %032h got %032h, first at sample (%0d,%0d): expected %0d got %0d",
                          mb_name(mb), block, want, recon_data, s % 4, s / 4, want[8 * s +: 8], recon_data[8 * s +: 8]));
          break;
        end
      end
    end
    last = (out_seen == 24'hff_ffff);
    want_end = last && expect_mem[24 * mb][133] && !expected[out_index].truncated;
    if (recon_mb_end != last) begin
      error($sformatf("%s block %0d: recon_mb_end is %b after %0d of 24 blocks", mb_name(mb), block, recon_mb_end, $countones(out_seen)));
    end
    if (recon_pic_end != want_end) begin
      error($sformatf("%s block %0d: recon_pic_end is %b, expected %b", mb_name(mb), block, recon_pic_end, want_end));
    end
    if (last) begin
      if (!expected[out_index].framing_only) begin
        mbs_compared++;
      end
      out_index++;
      out_seen = '0;
      mbs_done++;
    end
  endfunction

  // Block of an inter macroblock rebuilt with inter samples of 0. Its
  // residual is the expected sample less the inter sample, except where the
  // expected sample clipped at 255, which leaves only a lower bound. A skip
  // macroblock has no residual, so it must come out as 0.
  function automatic void compare_zero_inter(input int mb, input int block);
    logic [127:0] inter;
    logic [127:0] full;
    int           low;
    int           high;
    int           got;
    inter = inter_mem[macroblocks[mb].inter_line + block][127:0];
    full  = expect_mem[24 * mb + block][127:0];
    for (int s = 0; s < 16; s++) begin
      got = int'(recon_data[8 * s +: 8]);
      low = int'(full[8 * s +: 8]) - int'(inter[8 * s +: 8]);
      low = (low < 0 || macroblocks[mb].kind == KIND_SKIP) ? 0 : low;
      high = (full[8 * s +: 8] == 8'd255 && macroblocks[mb].kind != KIND_SKIP) ? 255 : low;
      if (got < low || got > high) begin
        mismatches++;
        error($sformatf("%s block %0d with inter samples of 0: got %032h, sample (%0d,%0d) is %0d, expected %0d to %0d",
                        mb_name(mb), block, recon_data, s % 4, s / 4, got, low, high));
        break;
      end
    end
  endfunction

  // A core reset drops a partly sent macroblock, and the unit restarts at the next picture
  always @(posedge clk) begin : scoreboard
    if (judge && recon_valid && recon_ready) begin
      compare_block();
    end
    if (!rst_n) begin
      out_index = resume_index;
      out_seen  = '0;
      mbs_done  = 0;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  bit     watching = 1'b0;
  bit     watchdog_kick = 1'b0;
  int     quiet_cycles = 0;
  longint cycle_limit = 0;

  always @(posedge clk) begin : watchdog
    if ((coef_valid && coef_ready) || (inter_valid && inter_ready) || (recon_valid && recon_ready) || watchdog_kick || !watching) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
    if (quiet_cycles > WATCHDOG_CYCLES || (watching && cycle > cycle_limit)) begin
      abort($sformatf("time-out after %0d quiet cycles at cycle %0d: waiting for %s, blocks seen %06h; coefficient beat %0d of %0d and inter beat %0d of %0d sent",
                      quiet_cycles, cycle, out_index < expected.size() ? mb_name(expected[out_index].mb) : "nothing",
                      out_seen, coef_sent, coef_plan.size(), inter_sent, inter_plan.size()));
    end
    if (errors + protocol_errors > ERROR_LIMIT) begin
      abort($sformatf("more than %0d errors", ERROR_LIMIT));
    end
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  realtime request_rise_ns = 0.0;
  realtime ack_rise_ns = 0.0;
  realtime cfg_release_ns = 0.0;
  realtime core_reset_ns = 0.0;

  // Rising cfg_clk edges, read where reg_ack and cfg_rst_n change
  int cfg_edges = 0;
  int ack_rise_edge = 0;
  int cfg_release_edge = 0;

  always @(posedge cfg_clk) begin
    cfg_edges++;
  end

  always @(posedge reg_ack) begin
    ack_rise_ns = $realtime;
    ack_rise_edge = cfg_edges;
  end

  always @(posedge cfg_rst_n) begin
    cfg_release_ns = $realtime;
    cfg_release_edge = cfg_edges;
  end

  always @(negedge rst_n) begin
    core_reset_ns = $realtime;
  end

  // Raised just after a cfg_clk edge, sampled at the falling edge
  task automatic raise_request(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    if (reg_ack) begin
      error($sformatf("reg_ack is still 1 before an access of 0x%02h", address));
    end
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    request_rise_ns = $realtime;
  endtask

  task automatic await_ack(input logic [7:0] address, output logic [31:0] value);
    realtime bound;
    int      waited;
    bit      timed;
    // The bound holds without a core reset, once a register-port release has passed its synchronizer
    timed = rst_n && core_reset_ns < request_rise_ns && request_rise_ns - cfg_release_ns > 6.0 * CFG_HALF_NS;
    waited = 0;
    @(negedge cfg_clk);
    while (!reg_ack) begin
      waited++;
      if (waited > ACK_RISE_LIMIT) begin
        abort($sformatf("no reg_ack within %0d cfg_clk cycles of an access of 0x%02h", ACK_RISE_LIMIT, address));
      end
      @(negedge cfg_clk);
    end
    value = reg_rdata;
    bound = 4.0 * 2.0 * CFG_HALF_NS + 4.0 * period_ns + 0.01;
    if (timed && ack_rise_ns - request_rise_ns > bound) begin
      error($sformatf("access of 0x%02h took %0.2f ns from reg_req to reg_ack, over %0.2f ns",
                      address, ack_rise_ns - request_rise_ns, bound));
    end
  endtask

  task automatic drop_request(input logic [7:0] address);
    int waited;
    @(posedge cfg_clk);
    reg_req <= 1'b0;
    waited = 0;
    @(negedge cfg_clk);
    while (reg_ack) begin
      waited++;
      if (waited > ACK_FALL_LIMIT) begin
        abort($sformatf("reg_ack stays 1 after the request of 0x%02h fell", address));
      end
      @(negedge cfg_clk);
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    raise_request(write, address, data);
    await_ack(address, value);
    drop_request(address);
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
  endtask

  task automatic check_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] want, input string why);
    logic [31:0] value;
    read_reg(address, value);
    if ((value & mask) != (want & mask)) begin
      error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", why, address, value, want, mask));
    end
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] want, input string check);
    logic [31:0] value;
    read_reg(address, value);
    verdict((value & mask) == (want & mask),
            $sformatf("%s (register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h)", check, address, value, want, mask));
  endtask

  // Polls STATUS until the bit has the wanted value or the reads run out
  task automatic await_status(input int position, input bit want, input int reads, output logic [31:0] value);
    for (int i = 0; i < reads; i++) begin
      read_reg(ADDR_STATUS, value);
      if (value[position] == want) begin
        return;
      end
    end
  endtask

  // Settings of one picture, or of every picture up to it after a core reset
  task automatic write_settings(input int picture, input bit earlier_too);
    for (int i = 0; i < regs_lines; i++) begin
      int owner;
      owner = int'(regs_mem[i][43:40]);
      if (owner == picture || (earlier_too && owner < picture)) begin
        write_reg(regs_mem[i][39:32], regs_mem[i][31:0]);
      end
    end
  endtask

  task automatic wait_start_taken();
    logic [31:0] value;
    do begin
      read_reg(ADDR_CTRL, value);
    end while (value[0]);
  endtask

  task automatic wait_closed();
    logic [31:0] value;
    do begin
      read_reg(ADDR_STATUS, value);
    end while (value[PIC_OPEN]);
  endtask

  // A picture's START is written once the previous header has taken the last one
  task automatic host_slot(input int slot);
    if (slot > 0) begin
      wait_start_taken();
    end
    if (slots[slot].settings) begin
      wait_closed();
      write_settings(slots[slot].picture, 1'b0);
    end
    write_reg(ADDR_CTRL, 32'h1);
  endtask

  bit host_done = 1'b0;

  task automatic host_slots(input int first, input int last);
    for (int q = first; q <= last; q++) begin
      host_slot(q);
    end
    host_done = 1'b1;
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================

  task automatic power_on();
    cfg_phase_ns = CFG_PHASE_NS;
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    judge = 1'b1;
    repeat (2) @(posedge cfg_clk);
    cfg_judge = 1'b1;
    repeat (2) @(posedge cfg_clk);
    #3.1;
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // Power-up with the core released first. Both resets fall ahead of the
  // first edge of either clock, so the flops still hold their initial state,
  // and cfg_clk has its first edge only after rst_n has risen. No request is
  // raised, so STATUS must read 0 once both releases have passed their
  // synchronizers.
  task automatic power_up_core_first();
    int          core_cycles;
    int          port_cycles;
    int          late_cycles;
    logic [31:0] value;

    core_cycles = $urandom_range(7, 3);
    port_cycles = $urandom_range(5, 3);
    late_cycles = $urandom_range(4, 1);
    cfg_phase_ns = 0.1 + (real'(core_cycles + late_cycles) + 0.4) * period_ns;
    $display("power-up: rst_n rises after %0d clk cycles, cfg_clk first rises at %0.3f ns, cfg_rst_n rises after %0d cfg_clk cycles",
             core_cycles, cfg_phase_ns, port_cycles);

    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        judge = 1'b1;
      end
      #(real'(core_cycles) * period_ns);
    join
    rst_n = 1'b1;
    if (cfg_edges != 0) begin
      abort("cfg_clk rose before the core reset ended, so the power-up order was not applied");
    end

    repeat (2) @(posedge cfg_clk);
    cfg_judge = 1'b1;
    repeat (port_cycles - 2) @(posedge cfg_clk);
    #(CFG_HALF_NS * 0.7);
    cfg_rst_n = 1'b1;

    // Both releases past their synchronizers
    repeat (3) @(posedge cfg_clk);
    read_reg(ADDR_STATUS, value);
    verdict(value == 32'h0, $sformatf("STATUS reads 0 after a power-up with the core released first (reads 0x%08h)", value));

    check_reg(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after power-up");
    check_reg(ADDR_CTRL, 32'h1, 32'h0, "CTRL after power-up");
    check_reg(ADDR_PIC_CFG, 32'h0000_017f, PIC_CFG_RESET, "PIC_CFG after power-up");
    check_reg(ADDR_MB_COUNT, 32'h0000_ffff, 32'h0, "MB_COUNT after power-up");
    check_reg(ADDR_STATUS, 32'hffff_ffff, 32'h0, "STATUS after the reads that followed power-up");
  endtask

  task automatic begin_stream();
    first_block_cycle = new[expected.size()];
    foreach (first_block_cycle[i]) first_block_cycle[i] = -1;
    cycle_limit = cycle + 4000 * expected.size() + 200000;
    coef_limit = NO_LIMIT;
    inter_limit = NO_LIMIT;
    watching = 1'b1;
    sources_on = 1'b1;
  endtask

  task automatic await_output();
    wait (out_index == expected.size());
  endtask

  // Nothing more may leave, every beat must have been taken, and the status must have settled
  task automatic end_stream(input bit truncated);
    int taken;
    taken = blocks_taken;
    repeat (400) @(posedge clk);
    if (blocks_taken != taken) begin
      error($sformatf("%0d blocks left after the last expected macroblock", blocks_taken - taken));
    end
    if (coef_sent != coef_plan.size()) begin
      error($sformatf("the unit took %0d of %0d coefficient beats", coef_sent, coef_plan.size()));
    end
    if (inter_sent != inter_plan.size()) begin
      error($sformatf("the unit took %0d of %0d inter beats", inter_sent, inter_plan.size()));
    end
    check_reg(ADDR_STATUS, STATUS_MASK, truncated ? (32'h1 << TRUNCATED) : 32'h0, "status at the end");
    check_reg(ADDR_MB_COUNT, 32'h0000_ffff, 32'(mbs_done), "macroblock count at the end");
    watching = 1'b0;
  endtask

  function automatic void set_gaps(input int coef_rate, input int inter_rate, input int ready_rate, input int longest);
    coef_gap_rate  = coef_rate;
    inter_gap_rate = inter_rate;
    ready_gap_rate = ready_rate;
    coef_gap_max   = longest;
    inter_gap_max  = longest;
    ready_gap_max  = longest;
  endfunction

  function automatic int slot_size(input int q);
    return (q + 1 < slots.size() ? slots[q + 1].first_expected : expected.size()) - slots[q].first_expected;
  endfunction

  // Middle half of one picture, away from fill and drain
  function automatic int slot_cycles_per_mb(input int q);
    int from;
    int to;
    from = slots[q].first_expected + slot_size(q) / 4;
    to = slots[q].first_expected + (3 * slot_size(q)) / 4;
    if (to <= from || first_block_cycle[from] < 0 || first_block_cycle[to] < 0) begin
      return -1;
    end
    return int'((first_block_cycle[to] - first_block_cycle[from] + (to - from) - 1) / (to - from));
  endfunction

  // Cycles from the first block of the middle half to the first block past it
  function automatic int slot_window_cycles(input int q, output int count);
    int from;
    int to;
    from = slots[q].first_expected + slot_size(q) / 4;
    to = slots[q].first_expected + (3 * slot_size(q)) / 4;
    count = to - from;
    if (to <= from || first_block_cycle[from] < 0 || first_block_cycle[to] < 0) begin
      return -1;
    end
    return int'(first_block_cycle[to] - first_block_cycle[from]);
  endfunction

  // Longest picture
  function automatic int cycles_per_mb();
    int longest;
    longest = 0;
    for (int q = 1; q < slots.size(); q++) begin
      if (slot_size(q) > slot_size(longest)) begin
        longest = q;
      end
    end
    return slots.size() > 0 ? slot_cycles_per_mb(longest) : -1;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_stream(input bit measure);
    int figure;
    plan_case();
    begin_stream();
    fork
      host_slots(0, slots.size() - 1);
    join_none
    await_output();
    wait (host_done);
    if (measure) begin
      figure = cycles_per_mb();
      if (figure < 0) begin
        error("the workload is too short to measure cycles per macroblock");
      end else begin
        $display("FIGURE mb_cycles %0d", figure);
        if (figure > MB_CYCLES_LIMIT) begin
          error($sformatf("%0d cycles per macroblock at %0d lanes, over the required %0d", figure, IQ_LANES, MB_CYCLES_LIMIT));
        end
      end
    end
    end_stream(1'b0);
  endtask

  // Required rate on every picture, each of one kind with every block coded
  task automatic run_rate();
    int          figure;
    int          window;
    int          recorded;
    int          count;
    macroblock_t mb;
    string       kind;
    if (pictures.size() != RATE_PICTURES) begin
      abort($sformatf("case %s has %0d pictures, the recorded rates %0d", case_name, pictures.size(), RATE_PICTURES));
    end
    plan_case();
    begin_stream();
    fork
      host_slots(0, slots.size() - 1);
    join_none
    await_output();
    wait (host_done);
    for (int q = 0; q < slots.size(); q++) begin
      mb = macroblocks[pictures[slots[q].picture].first];
      kind = kind_name(mb.kind);
      if (mb.kind == KIND_INTER && mb.t8x8) begin
        kind = {kind, " 8x8"};
      end
      figure = slot_cycles_per_mb(q);
      verdict(figure > 0 && figure <= MB_CYCLES_LIMIT,
              $sformatf("picture %0d of %s macroblocks: %0d cycles per macroblock at %0d lanes, required at most %0d",
                        q, kind, figure, IQ_LANES, MB_CYCLES_LIMIT));
      if (IQ_LANES == 8 || IQ_LANES == 4) begin
        recorded = (IQ_LANES == 8) ? RATE_WINDOW_CYCLES[q] : RATE_WINDOW_CYCLES_4_LANES[q];
        window = slot_window_cycles(q, count);
        verdict(window == recorded,
                $sformatf("picture %0d of %s macroblocks: %0d cycles over %0d macroblocks (%0.2f each), recorded %0d",
                          q, kind, window, count, real'(window) / real'(count), recorded));
      end
    end
    end_stream(1'b0);
  endtask

  // One long hold of the output, a third of the way in
  task automatic run_backpressure();
    plan_case();
    begin_stream();
    fork
      host_slots(0, slots.size() - 1);
    join_none
    wait (out_index >= expected.size() / 3);
    ready_hold = 1'b1;
    watchdog_kick = 1'b1;
    repeat (3000) @(posedge clk);
    ready_hold = 1'b0;
    watchdog_kick = 1'b0;
    await_output();
    wait (host_done);
    end_stream(1'b0);
  endtask

  // Each input stream stops for a while, the inter stream a quarter of the way
  // in and the coefficient stream half way, so that reconstruction must wait
  // for data that is not there yet
  task automatic run_starved();
    plan_case();
    begin_stream();
    fork
      host_slots(0, slots.size() - 1);
    join_none
    wait (out_index >= expected.size() / 4);
    inter_hold = 1'b1;
    watchdog_kick = 1'b1;
    repeat (2500) @(posedge clk);
    inter_hold = 1'b0;
    watchdog_kick = 1'b0;
    wait (out_index >= expected.size() / 2);
    coef_hold = 1'b1;
    watchdog_kick = 1'b1;
    repeat (2500) @(posedge clk);
    coef_hold = 1'b0;
    watchdog_kick = 1'b0;
    await_output();
    wait (host_done);
    end_stream(1'b0);
  endtask

  // Core reset in mid-traffic with the sources left running
  task automatic pulse_core_reset(input int resume);
    resume_index = resume;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    coef_limit = NO_LIMIT;
    inter_limit = NO_LIMIT;
    repeat (60) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  function automatic bit has_inter(input int picture);
    for (int m = pictures[picture].first; m < pictures[picture].first + pictures[picture].count; m++) begin
      if (macroblocks[m].inter_line >= 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int first_inter(input int slot);
    int last;
    last = (slot + 1 < slots.size()) ? slots[slot + 1].first_expected : expected.size();
    for (int e = slots[slot].first_expected; e < last; e++) begin
      if (expected[e].inter_at >= 0) begin
        return e;
      end
    end
    return -1;
  endfunction

  task automatic await_window(input int coef_at_least, input int coef_at_most, input int inter_count, input string window);
    int waited;
    waited = 0;
    while (!(coef_sent >= coef_at_least && coef_sent <= coef_at_most && inter_sent == inter_count) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    verdict(coef_sent >= coef_at_least && coef_sent <= coef_at_most && inter_sent == inter_count,
            $sformatf("%s (coefficient beats %0d, inter beats %0d)", window, coef_sent, inter_sent));
  endtask

  // Core resets after which the two input streams resume at different
  // pictures, in a second pass over the case. First the inter stream lags a
  // picture behind, then it runs a picture ahead.
  task automatic run_inter_resets();
    int          first;
    int          lagging;
    int          leading;
    int          victim;
    int          behind;
    int          ahead;
    int          earlier_mismatches;
    logic [31:0] value;

    lagging = -1;
    leading = -1;
    for (int p = 0; p + 2 < pictures.size(); p++) begin
      if (lagging < 0 && has_inter(p) && has_inter(p + 1) && has_inter(p + 2)) begin
        lagging = p;
      end else if (lagging >= 0 && leading < 0 && p >= lagging + 3 && has_inter(p + 1) && has_inter(p + 2)) begin
        leading = p;
      end
    end
    if (lagging < 0 || leading < 0) begin
      abort($sformatf("case %s lacks two runs of three pictures with inter macroblocks in the last two", case_name));
    end

    // Second pass from the reset settings
    pulse_core_reset(expected.size());
    first = slots.size();
    foreach (pictures[p]) begin
      plan_picture(p, pictures[p].settings, 1'b0);
    end
    begin_stream();

    // Inter stream 10 beats into the last inter macroblock of a picture
    // while the coefficient stream is inside the next one
    behind = first + lagging;
    ahead = first + leading;
    victim = -1;
    for (int e = slots[behind].first_expected; e < slots[behind + 1].first_expected; e++) begin
      if (expected[e].inter_at >= 0) begin
        victim = e;
      end
    end
    inter_limit = expected[victim].inter_at + 10;
    write_settings(lagging, 1'b1);
    write_reg(ADDR_CTRL, 32'h1);
    wait_start_taken();
    write_reg(ADDR_CTRL, 32'h1);
    await_window(expected[slots[behind + 1].first_expected].header_at + 3, NO_LIMIT, inter_limit,
                 "reset window: next picture's header accepted, inter stream inside the picture before");
    pulse_core_reset(slots[behind + 2].first_expected);

    // Limits of the second reset, set before the sources can pass them
    coef_limit = expected[slots[ahead + 1].first_expected].header_at - 1;
    inter_limit = expected[first_inter(ahead + 1)].inter_at + 24;

    // Earlier picture's inter beats must be discarded
    earlier_mismatches = mismatches;
    write_settings(lagging + 2, 1'b1);
    write_reg(ADDR_CTRL, 32'h1);
    wait (out_index == slots[behind + 3].first_expected);
    verdict(mismatches == earlier_mismatches, "picture after the reset uses its own inter samples, the earlier picture's are discarded");
    await_status(PIC_OPEN, 1'b0, 20, value);
    verdict((value & STATUS_MASK) == 32'h0, $sformatf("no status bit once the earlier picture's inter beats were discarded (STATUS 0x%08h)", value));

    // Inter stream a picture ahead: the first inter macroblock of the next
    // picture is taken while the last levels of this one arrive
    for (int q = behind + 3; q <= ahead; q++) begin
      host_slot(q);
    end
    await_window(coef_limit, coef_limit, inter_limit,
                 "reset window: last coefficient beat of a picture held, first inter macroblock of the next one taken");
    for (int e = first_inter(ahead + 1); e < slots[ahead + 2].first_expected; e++) begin
      expected[e].zero_inter = expected[e].inter_at >= 0;
      expected[e].framing_only = expected[e].inter_at < 0;
    end
    pulse_core_reset(slots[ahead + 1].first_expected);

    // Lost samples give inter samples of 0 and INTER_LOST
    earlier_mismatches = mismatches;
    write_settings(leading + 1, 1'b1);
    write_reg(ADDR_CTRL, 32'h1);
    wait (out_index == slots[ahead + 2].first_expected);
    verdict(mismatches == earlier_mismatches, "inter macroblocks whose samples were lost are rebuilt with inter samples of 0");
    expect_reg(ADDR_STATUS, 32'h1 << INTER_LOST, 32'h1 << INTER_LOST, "INTER_LOST after inter samples were lost");
    write_reg(ADDR_STATUS, 32'h1 << INTER_LOST);
    earlier_mismatches = mismatches;
    host_slots(ahead + 2, slots.size() - 1);
    await_output();
    verdict(mismatches == earlier_mismatches, "picture after the one that lost its samples uses its own inter samples");
    end_stream(1'b0);
  endtask

  // Inter stream with macroblocks cut short and beats past block 23. Each
  // picture's inter beats wait until the picture before has drained, so
  // that STATUS read then holds that picture's INTER_LOST alone. With
  // hold_cuts the stream also stops for a while in front of each flagged
  // beat that cuts a macroblock short, where the unit cannot yet tell that
  // the blocks it holds will not be used.
  task automatic run_inter_framing(input bit hold_cuts);
    int          last;
    int          cut;
    int          victim;
    string       pass;
    logic [31:0] value;
    logic [31:0] want;
    pass = "";
    if (hold_cuts) begin
      pass = " with the cuts held";
    end
    plan_case();
    begin_stream();
    for (int q = 0; q < slots.size(); q++) begin
      last = (q + 1 < slots.size()) ? slots[q + 1].first_expected : expected.size();
      inter_limit = slots[q].inter_end;
      if (hold_cuts) begin
        inter_limit = next_cut(inter_sent, slots[q].inter_end);
      end
      host_slot(q);
      while (inter_limit < slots[q].inter_end) begin
        cut = inter_limit;
        wait (inter_sent == cut);
        watchdog_kick = 1'b1;
        repeat (600) @(posedge clk);
        watchdog_kick = 1'b0;
        victim = expected_of(cut_mbs[cut_of(inter_plan[cut])]);
        verdict(out_index == victim && out_seen == '0,
                $sformatf("every macroblock before %s has left, and none of its blocks, while inter.hex line %0d that cuts it short is held back (the next to leave is %0d after it, with %0d blocks out)",
                          mb_name(expected[victim].mb), inter_plan[cut] + 1, out_index - victim, $countones(out_seen)));
        inter_limit = next_cut(cut + 1, slots[q].inter_end);
      end
      wait (out_index == last);
      await_status(PIC_OPEN, 1'b0, 20, value);
      want = status_mem[slots[q].picture][31:0];
      verdict((value & STATUS_MASK) == want,
              $sformatf("STATUS 0x%08h after picture %0d of %s%s, expected 0x%08h (INTER_LOST %b)",
                        value, q, case_name, pass, want, want[INTER_LOST]));
      if (value[INTER_LOST]) begin
        write_reg(ADDR_STATUS, 32'h1 << INTER_LOST);
      end
    end
    end_stream(1'b0);
  endtask

  // Plan position of the first cutting beat from position first, else limit
  function automatic int next_cut(input int first, input int limit);
    for (int k = first; k < limit; k++) begin
      if (inter_plan[k] inside {cut_lines}) begin
        return k;
      end
    end
    return limit;
  endfunction

  function automatic int cut_of(input int line);
    foreach (cut_lines[c]) begin
      if (cut_lines[c] == line) begin
        return c;
      end
    end
    return -1;
  endfunction

  function automatic int expected_of(input int mb);
    foreach (expected[e]) begin
      if (expected[e].mb == mb) begin
        return e;
      end
    end
    abort($sformatf("macroblock %0d is not in the replay plan", mb));
    return -1;
  endfunction

  // Next case in the same run, behind a core reset with both streams idle
  task automatic restart_with_case(input string name, input bit free);
    sources_on = 1'b0;
    repeat (4) @(posedge clk);
    if (coef_valid || inter_valid) begin
      abort("a source still offers a beat when the run moves to its next case");
    end
    #(period_ns * 0.3);
    rst_n = 1'b0;
    resume_index = 0;
    planned_before += expected.size();
    coef_plan.delete();
    inter_plan.delete();
    expected.delete();
    slots.delete();
    coef_sent = 0;
    inter_sent = 0;
    case_name = name;
    free_inter = free;
    load_case();
    repeat (60) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // Core reset after about ten beats of an inter macroblock, upstream left running
  task automatic run_core_reset();
    int          victim;
    int          beat;
    int          header_at;
    int          next_slot;
    logic [31:0] value;

    victim = -1;
    foreach (macroblocks[m]) begin
      if (victim < 0 && macroblocks[m].inter_line >= 0 && macroblocks[m].picture < pictures.size() - 1) begin
        victim = m;
      end
    end
    if (victim < 0) begin
      abort($sformatf("case %s has no inter macroblock ahead of its last picture", case_name));
    end
    plan_case();
    next_slot = macroblocks[victim].picture + 1;
    resume_index = slots[next_slot].first_expected;
    beat = 0;
    while (inter_plan[beat] != macroblocks[victim].inter_line) beat++;
    header_at = 0;
    while (coef_plan[header_at] != macroblocks[victim].header) header_at++;
    $display("core reset planned at inter beat 10 of %s", mb_name(victim));

    begin_stream();
    inter_limit = beat + 10;
    host_slots(0, next_slot - 1);
    wait (inter_sent == beat + 10 && coef_sent > header_at);

    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    inter_limit = NO_LIMIT;
    repeat (60) @(posedge clk);
    #(period_ns * 0.3);
    if (!coef_valid) begin
      error("no coefficient beat is offered when the core reset ends");
    end
    rst_n = 1'b1;

    // First access, in the first cfg_clk cycle after the reset ends
    read_reg(ADDR_ID, value);
    if (value != ID_VALUE) begin
      error($sformatf("ID reads 0x%08h in the first access after a core reset", value));
    end
    check_reg(ADDR_CTRL, 32'h1, 32'h0, "CTRL after a core reset");
    check_reg(ADDR_STATUS, STATUS_MASK, 32'h0, "STATUS after a core reset");
    check_reg(ADDR_PIC_CFG, 32'h0000_017f, PIC_CFG_RESET, "PIC_CFG after a core reset");
    check_reg(ADDR_SL8_INTER, 32'hffff_ffff, LIST_RESET, "scaling list after a core reset");
    check_reg(ADDR_MB_COUNT, 32'h0000_ffff, 32'h0, "MB_COUNT after a core reset");

    write_settings(slots[next_slot].picture, 1'b1);
    write_reg(ADDR_CTRL, 32'h1);
    host_slots(next_slot + 1, slots.size() - 1);
    await_output();
    end_stream(1'b0);

    // Accesses held across a core reset are acknowledged without being performed
    access_across_reset(1'b1, ADDR_PIC_CFG, 32'h0000_0105, value);
    expect_reg(ADDR_PIC_CFG, 32'h0000_017f, PIC_CFG_RESET, "PIC_CFG write held across a core reset is not performed");
    expect_aborted("a PIC_CFG write held across a core reset");
    access_across_reset(1'b1, ADDR_SL_LAST, 32'hffff_ffff, value);
    expect_reg(ADDR_SL_LAST, 32'hffff_ffff, LIST_RESET, "list write held across a core reset is not performed");
    expect_aborted("a list write held across a core reset");
    access_across_reset(1'b0, ADDR_ID, 32'h0, value);
    verdict(value == 32'h0, $sformatf("read held across a core reset returns 0 (reads 0x%08h)", value));
    expect_aborted("a read held across a core reset");
    ack_held_across_reset();

    start_across_reset();
  endtask

  // Read acknowledged, then a core reset while the host still holds reg_req.
  // The core answers the held request again with read data 0 after the
  // release, and reg_ack must stay up with the first read value throughout.
  task automatic ack_held_across_reset();
    logic [31:0] value;
    bit          held;
    raise_request(1'b0, ADDR_ID, '0);
    await_ack(ADDR_ID, value);
    @(posedge cfg_clk);
    #(CFG_HALF_NS * 0.5);
    rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #(CFG_HALF_NS * 0.3);
    rst_n = 1'b1;
    held = 1'b1;
    repeat (8) begin
      @(negedge cfg_clk);
      held &= reg_ack && reg_rdata == ID_VALUE;
    end
    verdict(value == ID_VALUE && held,
            $sformatf("reg_ack and read data 0x%08h stay up while reg_req is held across a core reset (reads 0x%08h at the end)",
                      value, reg_rdata));
    drop_request(ADDR_ID);
    expect_aborted("a read whose acknowledge was up across a core reset");
  endtask

  task automatic expect_aborted(input string access);
    expect_reg(ADDR_STATUS, STATUS_MASK, 32'h1 << ABORTED, {"ABORTED alone after ", access});
    write_reg(ADDR_STATUS, 32'h1 << ABORTED);
    expect_reg(ADDR_STATUS, STATUS_MASK, 32'h0, {"ABORTED cleared after ", access});
  endtask

  // START write performed by the core, then a 10 ns core reset before
  // reg_ack rises. The held write must not arm the next picture again.
  task automatic start_across_reset();
    int          first;
    int          header_at;
    int          next_at;
    int          blocks_before;
    int          waited;
    logic [31:0] value;

    first = slots.size();
    plan_picture(0, 1'b1, 1'b0);
    plan_picture(1, 1'b1, 1'b0);
    header_at = expected[slots[first].first_expected].header_at;
    next_at = expected[slots[first + 1].first_expected].header_at;
    resume_index = slots[first + 1].first_expected;

    // Inter stream stops at the next picture's first beat, which a reset
    // would otherwise take with it and leave that picture unpaired
    begin_stream();
    if (first_inter(first + 1) >= 0) begin
      inter_limit = expected[first_inter(first + 1)].inter_at;
    end
    write_settings(slots[first].picture, 1'b0);
    wait (coef_sent > header_at && inter_sent == inter_limit);
    raise_request(1'b1, ADDR_CTRL, 32'h1);
    waited = 0;
    while (coef_sent <= header_at + 2 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    verdict(coef_sent > header_at + 2 && !reg_ack, "START write performed, reg_ack still 0 when the core reset pulses");

    #(period_ns * 0.3);
    rst_n = 1'b0;
    inter_limit = NO_LIMIT;
    #10.0;
    rst_n = 1'b1;
    await_ack(ADDR_CTRL, value);
    drop_request(ADDR_CTRL);
    expect_reg(ADDR_CTRL, 32'h1, 32'h0, "START write held across a core reset does not arm START again");
    expect_reg(ADDR_STATUS, STATUS_MASK, 32'h1 << ABORTED, "ABORTED after a START write held across a core reset");

    // Next picture must wait for a new START
    blocks_before = blocks_taken;
    watchdog_kick = 1'b1;
    repeat (3000) @(posedge clk);
    watchdog_kick = 1'b0;
    verdict(coef_sent > next_at, "next pic_first header reached the port after the reset");
    verdict(coef_sent <= next_at + 2 && blocks_taken == blocks_before,
            $sformatf("next pic_first header waits for a new START (%0d beats past it taken, %0d blocks left)",
                      coef_sent - next_at - 1, blocks_taken - blocks_before));

    write_reg(ADDR_STATUS, 32'h1 << ABORTED);
    write_settings(slots[first + 1].picture, 1'b1);
    write_reg(ADDR_CTRL, 32'h1);
    await_output();
    end_stream(1'b0);
  endtask

  task automatic access_across_reset(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    raise_request(write, address, data);
    #(CFG_HALF_NS * 0.5);
    rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #(CFG_HALF_NS * 0.3);
    rst_n = 1'b1;
    await_ack(address, value);
    drop_request(address);
  endtask

  // Register-port reset in mid-handshake, once before the core copies the request and once after it acknowledged
  task automatic cfg_reset_pulse(input logic [7:0] address, input bit after_ack, input logic [7:0] next_address, input logic [31:0] next_want);
    logic [31:0] value;
    int          blocks_before;
    blocks_before = blocks_taken;
    raise_request(1'b0, address, '0);
    if (after_ack) begin
      await_ack(address, value);
    end else begin
      @(posedge cfg_clk);
    end
    #(CFG_HALF_NS * 0.7);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #(CFG_HALF_NS * 0.7);
    cfg_rst_n = 1'b1;
    if (reg_ack) begin
      error("reg_ack is 1 when the register-port reset ends");
    end
    read_reg(next_address, value);
    if (value != next_want) begin
      error($sformatf("register 0x%02h reads 0x%08h in the first access after a register-port reset, expected 0x%08h",
                      next_address, value, next_want));
    end
    if (blocks_taken == blocks_before) begin
      error("no block left while the register-port reset was tested, so it met no traffic");
    end
  endtask

  // Read of ID raised a quarter cycle after a cfg_clk edge, and the next
  // edge, which is the first to see it. A request raised on the edge itself,
  // as raise_request does, can be taken on that same edge.
  task automatic read_clear_of_edge(output int first_edge);
    logic [31:0] value;
    @(posedge cfg_clk);
    #(CFG_HALF_NS * 0.5);
    reg_we    = 1'b0;
    reg_addr  = ADDR_ID;
    reg_req   = 1'b1;
    request_rise_ns = $realtime;
    first_edge = cfg_edges + 1;
    await_ack(ADDR_ID, value);
    if (value != ID_VALUE) begin
      error($sformatf("ID reads 0x%08h in the release check", value));
    end
    drop_request(ADDR_ID);
  endtask

  // The port's flops leave reset on the third cfg_clk edge after the
  // release, behind the two-stage reset synchronizer. A request raised in
  // the first cycle after the release must therefore be taken on that edge,
  // one edge after it was first seen. The latency from the taking edge to
  // reg_ack comes from a read without a reset.
  task automatic check_port_release();
    int first_edge;
    int latency;
    int taken;
    read_clear_of_edge(first_edge);
    latency = ack_rise_edge - first_edge;
    @(posedge cfg_clk);
    #(CFG_HALF_NS * 0.7);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #(CFG_HALF_NS * 0.7);
    cfg_rst_n = 1'b1;
    read_clear_of_edge(first_edge);
    verdict(first_edge == cfg_release_edge + 2,
            $sformatf("request raised in the first cfg_clk cycle after the register-port release (first seen on edge %0d after it)",
                      first_edge - cfg_release_edge));
    taken = ack_rise_edge - latency - cfg_release_edge;
    verdict(taken == 3, $sformatf("register port takes its first request on cfg_clk edge %0d after its release, expected 3", taken));
  endtask

  // Read of ID captured on cfg_clk, then both resets fall together just
  // after a cfg_clk edge, and the host drops reg_req as the port reset
  // falls. The core reset ends before the next cfg_clk edge, so no request
  // is high when it ends, and STATUS must read 0.
  task automatic reset_with_request(input int taken_edges, input int core_cycles, input int port_cycles);
    logic [31:0] value;
    int          fall_edge;
    bit          acknowledged;

    raise_request(1'b0, ADDR_ID, '0);
    repeat (taken_edges) @(posedge cfg_clk);
    #(CFG_HALF_NS * 0.1);
    acknowledged = reg_ack;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    fall_edge = cfg_edges;
    #(real'(core_cycles) * period_ns);
    rst_n = 1'b1;
    if (cfg_edges != fall_edge) begin
      abort("cfg_clk rose before the core reset ended");
    end
    repeat (port_cycles) @(posedge cfg_clk);
    #(CFG_HALF_NS * 0.7);
    cfg_rst_n = 1'b1;

    // Both releases past their synchronizers
    repeat (3) @(posedge cfg_clk);
    read_reg(ADDR_STATUS, value);
    verdict(value == 32'h0,
            $sformatf("STATUS reads 0 after both resets fell on cfg_clk edge %0d of a read of ID with reg_ack %b, rst_n high after %0d clk cycles and cfg_rst_n after %0d cfg_clk cycles (reads 0x%08h)",
                      taken_edges, acknowledged, core_cycles, port_cycles, value));
    check_reg(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after both resets");
  endtask

  task automatic run_cfg_reset();
    logic [31:0] pic_cfg;
    plan_case();
    begin_stream();
    host_slot(0);
    read_reg(ADDR_PIC_CFG, pic_cfg);
    wait (blocks_taken > 0);
    cfg_reset_pulse(ADDR_PIC_CFG, 1'b0, ADDR_ID, ID_VALUE);
    cfg_reset_pulse(ADDR_ID, 1'b1, ADDR_PIC_CFG, pic_cfg);
    check_port_release();
    host_slots(1, slots.size() - 1);
    await_output();
    end_stream(1'b0);

    // Both resets at each step of a read and each core reset length
    check_reg(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID before the resets");
    for (int edges = 1; edges <= 4; edges++) begin
      for (int core_cycles = 3; core_cycles <= 6; core_cycles++) begin
        reset_with_request(edges, core_cycles, 3 + (edges + core_cycles) % 3);
      end
    end
  endtask

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    if (address >= ADDR_SL4 && address <= ADDR_SL_LAST) begin
      return LIST_RESET;
    end
    case (address)
      ADDR_ID:      return ID_VALUE;
      ADDR_PIC_CFG: return PIC_CFG_RESET;
      default:      return 32'h0;
    endcase
  endfunction

  // Weights 1 to 224, a different one in every byte of the lists
  function automatic logic [31:0] list_pattern(input int word);
    return {8'(4 * word + 4), 8'(4 * word + 3), 8'(4 * word + 2), 8'(4 * word + 1)};
  endfunction

  // Every address read at its reset value, every list word written and read
  // back, and writes that must change nothing. The reset values are written
  // back at the end, where the case's own register writes start from.
  task automatic sweep_registers();
    localparam logic [7:0] UNLISTED [4] = '{8'h05, 8'h3f, 8'h78, 8'hff};
    int words;
    words = int'(ADDR_SL_LAST - ADDR_SL4) + 1;

    for (int address = 0; address < 256; address++) begin
      check_reg(8'(address), 32'hffff_ffff, reset_value(8'(address)), "reset value");
    end

    // Read-only and unlisted addresses
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_MB_COUNT, 32'h0000_ffff);
    write_reg(ADDR_STATUS, 32'hffff_ffff);
    write_reg(ADDR_CTRL, 32'h0);
    foreach (UNLISTED[i]) begin
      write_reg(UNLISTED[i], 32'hffff_ffff);
    end

    // Scaling lists
    for (int word = 0; word < words; word++) begin
      write_reg(ADDR_SL4 + 8'(word), list_pattern(word));
    end
    for (int address = 0; address < 256; address++) begin
      logic [31:0] want;
      want = reset_value(8'(address));
      if (8'(address) >= ADDR_SL4 && 8'(address) <= ADDR_SL_LAST) begin
        want = list_pattern(address - int'(ADDR_SL4));
      end
      check_reg(8'(address), (8'(address) == ADDR_STATUS) ? STATUS_MASK : 32'hffff_ffff, want, "after list writes");
    end

    // Picture settings
    write_reg(ADDR_PIC_CFG, 32'h0000_012a);
    check_reg(ADDR_PIC_CFG, 32'h0000_017f, 32'h0000_012a, "PIC_CFG written with MBAFF");
    write_reg(ADDR_PIC_CFG, 32'h0000_0055);
    check_reg(ADDR_PIC_CFG, 32'h0000_017f, 32'h0000_0055, "PIC_CFG written without MBAFF");
    check_reg(ADDR_STATUS, STATUS_MASK, 32'h0, "STATUS after writes outside a picture");

    // Back to the reset values
    write_reg(ADDR_PIC_CFG, PIC_CFG_RESET);
    for (int word = 0; word < words; word++) begin
      write_reg(ADDR_SL4 + 8'(word), LIST_RESET);
    end
    check_reg(ADDR_SL4, 32'hffff_ffff, LIST_RESET, "first list word restored");
    check_reg(ADDR_SL_LAST, 32'hffff_ffff, LIST_RESET, "last list word restored");
  endtask

  task automatic run_regs_during_pic();
    logic [31:0] pic_cfg;
    logic [31:0] list;
    int          beats;
    int          last_picture;

    last_picture = pictures.size() - 1;
    if (last_picture < 1 || pictures[last_picture].count < 2) begin
      abort($sformatf("case %s needs two pictures, the last of two macroblocks or more", case_name));
    end
    for (int p = 0; p < last_picture; p++) begin
      plan_picture(p, pictures[p].settings, 1'b0);
    end
    plan_picture(last_picture, pictures[last_picture].settings, 1'b1);
    plan_picture(last_picture, 1'b0, 1'b1, 1'b1);
    plan_picture(last_picture, 1'b0, 1'b0);

    // Picture 0 header waits for START, through a sweep of the register map
    ready_hold = 1'b1;
    begin_stream();
    watchdog_kick = 1'b1;
    sweep_registers();
    write_settings(slots[0].picture, 1'b0);
    repeat (1000) @(posedge clk);
    beats = coef_sent;
    if (beats > 2) begin
      error($sformatf("%0d coefficient beats were taken while the first header waited for START, more than the two-entry skid buffer holds", beats));
    end
    check_reg(ADDR_STATUS, STATUS_MASK, 32'h0, "STATUS while the first header waits");
    write_reg(ADDR_CTRL, 32'h1);
    wait_start_taken();
    check_reg(ADDR_STATUS, STATUS_MASK, 32'h1 << PIC_OPEN, "STATUS once the first picture is open");

    // Accesses while the picture stays open behind held output
    wait (recon_valid);
    check_reg(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID during a picture");
    read_reg(ADDR_PIC_CFG, pic_cfg);
    write_reg(ADDR_PIC_CFG, pic_cfg ^ 32'h0000_0101);
    check_reg(ADDR_PIC_CFG, 32'hffff_ffff, pic_cfg, "PIC_CFG after a dropped write");
    check_reg(ADDR_STATUS, STATUS_MASK, (32'h1 << PIC_OPEN) | (32'h1 << DROPPED), "STATUS after a dropped PIC_CFG write");
    write_reg(ADDR_STATUS, 32'h1 << DROPPED);
    check_reg(ADDR_STATUS, STATUS_MASK, 32'h1 << PIC_OPEN, "STATUS after DROPPED was cleared");
    read_reg(ADDR_SL8_INTRA, list);
    for (int m = 0; m < 6; m++) begin
      write_reg(ADDR_SL4 + 8'(4 * m), 32'hffff_ffff);
    end
    write_reg(ADDR_SL8_INTRA, ~list);
    write_reg(ADDR_SL8_INTER, 32'hffff_ffff);
    check_reg(ADDR_SL8_INTRA, 32'hffff_ffff, list, "scaling list after a dropped write");
    check_reg(ADDR_STATUS, STATUS_MASK, (32'h1 << PIC_OPEN) | (32'h1 << DROPPED), "STATUS after dropped list writes");
    write_reg(ADDR_STATUS, (32'h1 << DROPPED) | (32'h1 << TRUNCATED));
    check_reg(ADDR_STATUS, STATUS_MASK, 32'h1 << PIC_OPEN, "STATUS after both sticky bits were cleared");
    check_reg(8'h05, 32'hffff_ffff, 32'h0, "unlisted address");
    write_reg(8'hff, 32'hffff_ffff);
    check_reg(8'hff, 32'hffff_ffff, 32'h0, "unlisted address after a write");
    check_reg(ADDR_STATUS, STATUS_MASK, 32'h1 << PIC_OPEN, "STATUS after a write to an unlisted address");
    check_reg(ADDR_MB_COUNT, 32'h0000_ffff, 32'h0, "MB_COUNT while output is held");
    if (!slots[1].settings) begin
      write_reg(ADDR_CTRL, 32'h1);
      check_reg(ADDR_STATUS, STATUS_MASK, (32'h1 << PIC_OPEN) | (32'h1 << START_ARMED), "STATUS with START armed during a picture");
    end
    ready_hold = 1'b0;
    watchdog_kick = 1'b0;

    // Remaining pictures, the last one without its last macroblock, then also
    // cut inside the levels of the macroblock before, and its full repeat
    for (int q = 1; q < slots.size() - 1; q++) begin
      if (q > 1 || slots[1].settings) begin
        host_slot(q);
      end
    end
    wait_start_taken();
    wait (out_index == expected.size() - pictures[last_picture].count);
    repeat (200) @(posedge clk);
    check_reg(ADDR_STATUS, STATUS_MASK, 32'h1 << TRUNCATED,
              "STATUS once a picture cut inside a macroblock was closed by the next header and has drained");
    write_reg(ADDR_CTRL, 32'h1);
    await_output();
    end_stream(1'b1);
    write_reg(ADDR_STATUS, 32'h1 << TRUNCATED);
    check_reg(ADDR_STATUS, STATUS_MASK, 32'h0, "STATUS after TRUNCATED was cleared");
  endtask

  // Truncated picture closed by the next pic_first header before START, then
  // a complete picture whose blocks are held while the next header arrives
  task automatic run_truncation();
    int          closing_at;
    int          held;
    int          last_at;
    int          next_at;
    int          waited;
    logic [31:0] value;

    if (pictures.size() < 2 || pictures[0].count < 2 || pictures[1].count < 2 || !pictures[1].settings) begin
      abort($sformatf("case %s needs a second picture of two macroblocks or more, with its own settings", case_name));
    end
    plan_picture(0, pictures[0].settings, 1'b1);
    plan_picture(1, 1'b1, 1'b0);
    plan_picture(1, 1'b0, 1'b0);
    closing_at = expected[slots[1].first_expected].header_at;

    // Truncation before START
    begin_stream();
    host_slot(0);
    wait_start_taken();
    wait (coef_sent > closing_at);
    await_status(TRUNCATED, 1'b1, 40, value);
    verdict(value[TRUNCATED] && !value[START_ARMED],
            $sformatf("next pic_first header sets TRUNCATED before START is written (STATUS 0x%08h)", value));
    await_status(PIC_OPEN, 1'b0, 100, value);
    verdict(!value[PIC_OPEN], "PIC_OPEN falls once the truncated picture has drained, before START");
    verdict(out_index == slots[1].first_expected && out_seen == '0,
            $sformatf("every accepted macroblock of the truncated picture has left (%0d of %0d)",
                      out_index - slots[0].first_expected, slots[1].first_expected - slots[0].first_expected));

    // Settings of the next picture must take effect
    write_settings(slots[1].picture, 1'b0);
    for (int i = 0; i < regs_lines; i++) begin
      if (int'(regs_mem[i][43:40]) == slots[1].picture) begin
        expect_reg(regs_mem[i][39:32], (regs_mem[i][39:32] == ADDR_PIC_CFG) ? 32'h0000_017f : 32'hffff_ffff, regs_mem[i][31:0],
                   "setting written after the truncated picture drained takes effect");
      end
    end
    expect_reg(ADDR_STATUS, STATUS_MASK, 32'h1 << TRUNCATED, "STATUS after the settings writes, TRUNCATED alone");
    write_reg(ADDR_STATUS, (32'h1 << TRUNCATED) | (32'h1 << DROPPED));
    write_reg(ADDR_CTRL, 32'h1);
    wait_start_taken();

    // Complete picture held at the output while the next header arrives
    held = slots[2].first_expected - 2;
    last_at = expected[slots[2].first_expected - 1].header_at;
    next_at = expected[slots[2].first_expected].header_at;
    wait (out_index == held);
    ready_hold = 1'b1;
    watchdog_kick = 1'b1;
    waited = 0;
    while ((coef_sent < last_at + 3 || coef_sent <= next_at) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    verdict(coef_sent >= last_at + 3 && coef_sent > next_at,
            "last header of the picture accepted and next pic_first header arrived while its blocks are held");
    repeat (200) @(posedge clk);
    expect_reg(ADDR_STATUS, STATUS_MASK, 32'h1 << PIC_OPEN, "pic_first header after a complete picture sets no status bit");
    ready_hold = 1'b0;
    watchdog_kick = 1'b0;
    wait (out_index == slots[2].first_expected);
    await_status(PIC_OPEN, 1'b0, 20, value);
    verdict((value & STATUS_MASK) == 32'h0, $sformatf("complete picture closes with no status bit (STATUS 0x%08h)", value));
    write_reg(ADDR_CTRL, 32'h1);
    await_output();
    end_stream(1'b0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      abort("no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      abort("no +period_ns given");
    end
    void'($value$plusargs("cases=%s", cases_dir));
    case (test_name)
      "workload", "backpressure":                                      case_name = "workload";
      "rate":                                                          case_name = "rate";
      "mbaff_edges", "wide", "block_modes", "iq_extremes", "nonmbaff": case_name = test_name;
      "inter":                                                         case_name = "inter";
      "inter_framing":                                                 case_name = "inter_framing";
      "core_reset", "cfg_reset", "regs_during_pic", "truncation":      case_name = "small";
      default: abort($sformatf("unknown run %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    free_inter = test_name == "inter_framing";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
      end
    end

    load_case();

    // The core reset run powers up with the core released first, from the initial state
    if (test_name == "core_reset") begin
      power_up_core_first();
    end else begin
      power_on();
    end

    case (test_name)
      "workload": run_stream(1'b1);
      "rate":     run_rate();
      "inter": begin
        set_gaps(250, 250, 300, 16);
        run_starved();
        set_gaps(60, 60, 60, 4);
        run_inter_resets();
        restart_with_case("inter_framing", 1'b1);
        run_inter_framing(1'b0);
        restart_with_case("inter_framing", 1'b1);
        run_inter_framing(1'b1);
      end
      "inter_framing": begin
        set_gaps(60, 60, 60, 4);
        run_inter_framing(1'b0);
        restart_with_case("inter_framing", 1'b1);
        run_inter_framing(1'b1);
      end
      "backpressure": begin
        set_gaps(300, 300, 500, 40);
        run_backpressure();
      end
      "core_reset": begin
        set_gaps(0, 60, 60, 4);
        run_core_reset();
      end
      "cfg_reset": begin
        set_gaps(60, 60, 600, 8);
        run_cfg_reset();
      end
      "regs_during_pic": begin
        set_gaps(60, 60, 60, 4);
        run_regs_during_pic();
      end
      "truncation": begin
        set_gaps(60, 60, 60, 4);
        run_truncation();
      end
      default: begin
        set_gaps(60, 60, 60, 4);
        run_stream(1'b0);
      end
    endcase

    $display("run %s: %0d macroblocks of %0d planned compared, %0d blocks, %0d mismatching, %0d cycles",
             test_name, mbs_compared, planned_before + expected.size(), blocks_taken, mismatches, cycle);
    if (errors + protocol_errors > 0) begin
      $display("BENCH FAIL: run %s has %0d errors and %0d protocol errors", test_name, errors, protocol_errors);
      $error("run %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
