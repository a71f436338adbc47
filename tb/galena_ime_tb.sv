// Galena-IME top-level testbench

`timescale 1ns/1ps

module galena_ime_tb;

  localparam int CONFIG_BITS = 1185;
  localparam int RECORD_BEATS = 9;
  localparam int CE_DEPTH = 16384;
  localparam int CIM_DEPTH = 8192;
  localparam int REC_DEPTH = 16384;
  localparam int RECORD_DEPTH = REC_DEPTH / RECORD_BEATS;
  localparam int RESOURCE_DEPTH = 1024;
  localparam int PROGRESS_LIMIT = 12000;
  localparam int STATUS_AGE = 16;
  localparam int STATUS_BITS = 72;

  // Run options
  string test_name = "basic";
  string case_name = "";
  int unsigned seed = 1;
  bit failed = 1'b0;
  int bypass_resets = 0;

  // Clocks
  real period_ns = 0.941;
  real clk_high_ns = 0.470;
  real clk_low_ns = 0.471;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit clk_hold = 1'b0;
  bit ring_clk_hold = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      wait (!clk_hold);
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Start the ring clock off the core clock grid
  initial begin
    #3.217;
    forever begin
      wait (!ring_clk_hold);
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  // Design ports
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic [127:0] ce_tdata = '0;
  logic ce_tvalid = 1'b0;
  logic ce_tready;
  logic ce_tlast = 1'b0;
  logic [6:0] ce_tuser = '0;

  logic [127:0] cim_tdata = '0;
  logic cim_tvalid = 1'b0;
  logic cim_tready;
  logic cim_tlast = 1'b0;
  logic [5:0] cim_tuser = '0;

  logic [63:0] rec_tdata;
  logic rec_tvalid;
  logic rec_tready = 1'b0;
  logic rec_tlast;

  logic ring_in = 1'b0;
  logic ring_out;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_capture = 1'b0;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  galena_ime dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ce_tdata     (ce_tdata),
    .ce_tvalid    (ce_tvalid),
    .ce_tready    (ce_tready),
    .ce_tlast     (ce_tlast),
    .ce_tuser     (ce_tuser),
    .cim_tdata    (cim_tdata),
    .cim_tvalid   (cim_tvalid),
    .cim_tready   (cim_tready),
    .cim_tlast    (cim_tlast),
    .cim_tuser    (cim_tuser),
    .rec_tdata    (rec_tdata),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .rec_tlast    (rec_tlast),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Case files
  // Unused top bits of every line start as ones, so a line that the file
  // did not fill shows up and the line count can be checked against meta.
  logic [143:0] ce_beats [CE_DEPTH];
  logic [143:0] cim_beats [CIM_DEPTH];
  logic [79:0] rec_main [REC_DEPTH];
  logic [79:0] rec_alt [REC_DEPTH];
  logic [1187:0] config_lines [4];
  logic [75:0] meta [10];

  int ce_count = 0;
  int cim_count = 0;
  int record_lines [2] = '{0, 0};
  int config_count = 0;
  bit alt_present = 1'b0;
  logic [STATUS_BITS-1:0] expected_status = '0;
  logic [STATUS_BITS-1:0] repeated_status = '0;
  int case_passes = 1;

  // Resources and residual packets found in the streams
  int resource_count = 0;
  int resource_seq [RESOURCE_DEPTH];
  int resource_slot [RESOURCE_DEPTH];
  int resource_start [RESOURCE_DEPTH];
  int resource_beats [RESOURCE_DEPTH];
  int resource_first [2][RESOURCE_DEPTH];
  int resource_records [2][RESOURCE_DEPTH];
  int cim_packet_count = 0;
  int cim_packet_start [CIM_DEPTH];

  // Stream controls set by the test sequence
  int ce_limit = 0;
  int cim_limit = 0;
  int ce_gap = 0;
  int cim_gap = 0;
  int rec_ready_mode = 0;
  int rec_ready_percent = 100;
  bit late_mode = 1'b0;
  bit late_first_go = 1'b0;
  bit forbid_records = 1'b0;
  bit wrap = 1'b0;
  bit cim_omitted [CIM_DEPTH];

  // Stream state
  int ce_index = 0;
  int cim_index = 0;
  int cim_packet = 0;
  bit cim_at_packet_start = 1'b1;
  longint cim_release_cycle = 0;
  bit ce_offered_first = 1'b0;
  bit cim_offered_first = 1'b0;
  int input_idle_cycles = 0;
  longint last_progress = 0;
  longint last_rec_cycle = 0;

  // Result matching state
  logic [64:0] record_buffer [RECORD_BEATS];
  int record_fill = 0;
  int match_mode = 0;
  int match_resource = -1;
  int match_list = 0;
  int match_taken = 0;
  int records_total = 0;
  int stream_passes = 1;
  int pass_index = 0;
  int unsigned tlast_count = 0;
  longint record_end_cycle [RECORD_DEPTH];
  int record_resource [RECORD_DEPTH];

  // Edge counts and handshake samples
  longint cycle = 0;
  logic rst_n_q = 1'b1;
  int since_fall = 0;
  int since_rise = 1000;
  int edges_after_fall = 0;
  real last_clk_rise = 0.0;
  bit judged = 1'b0;
  logic ce_tvalid_q = 1'b0;
  logic ce_tready_q = 1'b0;
  logic cim_tvalid_q = 1'b0;
  logic cim_tready_q = 1'b0;
  logic rec_tvalid_q = 1'b0;
  logic rec_tready_q = 1'b0;
  logic rec_tlast_q = 1'b0;
  logic [63:0] rec_tdata_q = '0;
  logic rec_tvalid_q2 = 1'b0;
  logic rec_tready_q2 = 1'b0;
  logic rec_tlast_q2 = 1'b0;
  logic [63:0] rec_tdata_q2 = '0;

  // Ring state
  int unsigned ring_cycle = 0;
  int unsigned sent_history [64];
  logic [31:0] random_state = 32'h2545_f491;

  // Reporting
  function automatic void note(string text);
    $display("[%10.3f us] %s", $realtime / 1000.0, text);
  endfunction

  function automatic void fail(string text);
    if (!failed) begin
      failed = 1'b1;
      $display("[%10.3f us] ERROR %s", $realtime / 1000.0, text);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [79:0] expected_line(int list, int line);
    return (list == 0) ? rec_main[line] : rec_alt[line];
  endfunction

  // Load the case files
  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("case file %s is missing", path));
    else $fclose(handle);
  endtask

  task automatic load_case();
    string base;
    base = {"tests/cases/", case_name};

    require_file({base, ".meta.hex"});
    for (int i = 0; i < 10; i++) meta[i] = {4'hf, 72'h0};
    $readmemh({base, ".meta.hex"}, meta);
    for (int i = 0; i < 9; i++)
      if (meta[i][75:72] != 0) fail($sformatf("%s.meta.hex has no line %0d", case_name, i));
    case_passes = int'(meta[7][31:0]);
    if (case_passes < 1 || (case_passes > 1 && meta[4] % 16 != 0))
      fail($sformatf("%s.meta.hex gives %0d passes over %0d resources, expected one pass or whole rounds of 16 sequence numbers",
                     case_name, case_passes, meta[4]));

    require_file({base, ".cfg.hex"});
    for (int i = 0; i < 4; i++) config_lines[i] = {3'b111, 1185'b0};
    $readmemh({base, ".cfg.hex"}, config_lines);
    config_count = 0;
    while (config_count < 4 && config_lines[config_count][1187:1185] == 0) config_count++;
    if (config_count != int'(meta[6][31:0]) || config_count < 1 || config_count > 2)
      fail($sformatf("%s.cfg.hex holds %0d configurations, meta line 6 says %0d", case_name, config_count, meta[6][31:0]));
    alt_present = (config_count == 2);

    require_file({base, ".ce.hex"});
    for (int i = 0; i < CE_DEPTH; i++) ce_beats[i] = {7'h7f, 137'b0};
    $readmemh({base, ".ce.hex"}, ce_beats);
    ce_count = 0;
    while (ce_count < CE_DEPTH && ce_beats[ce_count][143:137] == 0) ce_count++;
    if (ce_count != int'(meta[0][31:0]))
      fail($sformatf("%s.ce.hex holds %0d beats, meta line 0 says %0d", case_name, ce_count, meta[0][31:0]));

    require_file({base, ".cim.hex"});
    for (int i = 0; i < CIM_DEPTH; i++) cim_beats[i] = {7'h7f, 137'b0};
    $readmemh({base, ".cim.hex"}, cim_beats);
    cim_count = 0;
    while (cim_count < CIM_DEPTH && cim_beats[cim_count][143:137] == 0) cim_count++;
    if (cim_count != int'(meta[1][31:0]))
      fail($sformatf("%s.cim.hex holds %0d beats, meta line 1 says %0d", case_name, cim_count, meta[1][31:0]));

    require_file({base, ".rec.hex"});
    for (int i = 0; i < REC_DEPTH; i++) rec_main[i] = {15'h7fff, 65'b0};
    $readmemh({base, ".rec.hex"}, rec_main);
    record_lines[0] = 0;
    while (record_lines[0] < REC_DEPTH && rec_main[record_lines[0]][79:65] == 0) record_lines[0]++;
    if (record_lines[0] != int'(meta[2][31:0]))
      fail($sformatf("%s.rec.hex holds %0d beats, meta line 2 says %0d", case_name, record_lines[0], meta[2][31:0]));

    record_lines[1] = 0;
    if (alt_present) begin
      require_file({base, ".rec_alt.hex"});
      for (int i = 0; i < REC_DEPTH; i++) rec_alt[i] = {15'h7fff, 65'b0};
      $readmemh({base, ".rec_alt.hex"}, rec_alt);
      while (record_lines[1] < REC_DEPTH && rec_alt[record_lines[1]][79:65] == 0) record_lines[1]++;
    end

    expected_status = meta[3][71:0];
    repeated_status = meta[8][71:0];
    find_resources();
    assign_records(0);
    if (alt_present) assign_records(1);
    note($sformatf("case %s: %0d channel-estimate beats, %0d residual beats, %0d resources, %0d result records, %0d configuration(s)",
                   case_name, ce_count, cim_count, resource_count, record_lines[0] / RECORD_BEATS, config_count));
  endtask

  // Find resources and residual packets
  // A resource is a channel-estimate packet of a legal length. Residual
  // packets are framed by tlast whatever their length.
  function automatic void find_resources();
    int start;
    int length;
    resource_count = 0;
    start = 0;
    for (int i = 0; i < ce_count; i++) begin
      if (ce_beats[i][136]) begin
        length = i - start + 1;
        if (length == 64 || length == 128 || length == 192 || length == 256) begin
          if (resource_count == RESOURCE_DEPTH) fail("too many resources in the case");
          resource_seq[resource_count] = int'(ce_beats[start][134:131]);
          resource_slot[resource_count] = int'(ce_beats[start][130:128]);
          resource_start[resource_count] = start;
          resource_beats[resource_count] = length;
          resource_count++;
        end
        start = i + 1;
      end
    end

    cim_packet_count = 0;
    start = 0;
    for (int i = 0; i < cim_count; i++) begin
      if (i == start) begin
        cim_omitted[cim_packet_count] = 1'b0;
        cim_packet_start[cim_packet_count] = i;
        cim_packet_count++;
      end
      if (cim_beats[i][136]) start = i + 1;
    end
  endfunction

  // Assign expected records to resources
  // Records of one resource are contiguous and their subband index rises,
  // which separates two resources that share a sequence number and slot.
  function automatic void assign_records(int list);
    int resource;
    int previous_subband;
    int sequence_number;
    int slot;
    int subband;
    logic [79:0] head;

    for (int k = 0; k < resource_count; k++) begin
      resource_first[list][k] = 0;
      resource_records[list][k] = 0;
    end
    if (record_lines[list] % RECORD_BEATS != 0)
      fail($sformatf("%s result list %0d has %0d beats, not whole records", case_name, list, record_lines[list]));

    resource = 0;
    previous_subband = -1;
    for (int r = 0; r < record_lines[list] / RECORD_BEATS; r++) begin
      for (int b = 0; b < RECORD_BEATS; b++)
        if (expected_line(list, r * RECORD_BEATS + b)[64] != (b == RECORD_BEATS - 1))
          fail($sformatf("%s result list %0d: record %0d has tlast on the wrong beat", case_name, list, r));
      head = expected_line(list, r * RECORD_BEATS);
      sequence_number = int'(head[3:0]);
      slot = int'(head[6:4]);
      subband = int'(head[8:7]);
      if (resource < resource_count && resource_records[list][resource] > 0
          && !(resource_seq[resource] == sequence_number && resource_slot[resource] == slot && subband > previous_subband))
        resource++;
      while (resource < resource_count && !(resource_seq[resource] == sequence_number && resource_slot[resource] == slot))
        resource++;
      if (resource >= resource_count)
        fail($sformatf("%s result list %0d: record %0d belongs to no channel-estimate packet", case_name, list, r));
      else begin
        if (resource_records[list][resource] == 0) resource_first[list][resource] = r;
        resource_records[list][resource]++;
      end
      previous_subband = subband;
    end
  endfunction

  // Compare a received record with an expected one
  // Returns the first beat that differs, or -1.
  function automatic int record_difference(int list, int record);
    for (int b = 0; b < record_fill; b++)
      if (record_buffer[b] != expected_line(list, record * RECORD_BEATS + b)[64:0]) return b;
    if (record_fill != RECORD_BEATS) return record_fill;
    return -1;
  endfunction

  function automatic void report_mismatch(int list, int record, int resource);
    int beat;
    logic [79:0] wanted;
    string seen;
    beat = record_difference(list, record);
    wanted = expected_line(list, record * RECORD_BEATS + beat);
    if (beat < record_fill)
      seen = $sformatf("%016h last %0d", record_buffer[beat][63:0], record_buffer[beat][64]);
    else
      seen = $sformatf("no beat, tlast came on beat %0d", record_fill - 1);
    fail($sformatf("result mismatch at cycle %0d, received record %0d (resource %0d, line %0d of %s): beat %0d expected %016h last %0d, got %s",
                   cycle, records_total, resource, record * RECORD_BEATS + beat, list ? "rec_alt" : "rec", beat,
                   wanted[63:0], wanted[64], seen));
  endfunction

  // Match a received record
  // The first record of a resource decides its list. Once a resource has
  // run with the second configuration, every later one must too.
  function automatic void record_received();
    int resource;
    int list;
    int record;
    bit found;

    // Start the next pass of a repeated case
    if (pass_index + 1 < stream_passes && records_complete()) begin
      pass_index++;
      match_mode = 0;
      match_resource = -1;
      match_list = 0;
      match_taken = 0;
    end

    if (match_resource >= 0 && match_taken < resource_records[match_list][match_resource]) begin
      record = resource_first[match_list][match_resource] + match_taken;
      if (record_difference(match_list, record) >= 0) begin
        report_mismatch(match_list, record, match_resource);
        return;
      end
      match_taken++;
    end else begin
      found = 1'b0;
      list = match_mode;
      resource = match_resource + 1;
      while (!found) begin
        if (resource >= resource_count) begin
          fail($sformatf("unexpected result record at cycle %0d: every resource already has its records (header %016h)",
                         cycle, record_buffer[0][63:0]));
          return;
        end
        if (match_mode == 0 && resource_records[0][resource] > 0) begin
          if (record_difference(0, resource_first[0][resource]) < 0) begin
            list = 0;
            found = 1'b1;
          end else if (alt_present && resource_records[1][resource] > 0
                       && record_difference(1, resource_first[1][resource]) < 0) begin
            list = 1;
            found = 1'b1;
          end else begin
            report_mismatch(0, resource_first[0][resource], resource);
            return;
          end
        end else if (match_mode == 0 && alt_present && resource_records[1][resource] > 0
                     && record_difference(1, resource_first[1][resource]) < 0) begin
          list = 1;
          found = 1'b1;
        end else if (match_mode == 1 && resource_records[1][resource] > 0) begin
          if (record_difference(1, resource_first[1][resource]) < 0) begin
            list = 1;
            found = 1'b1;
          end else begin
            report_mismatch(1, resource_first[1][resource], resource);
            return;
          end
        end
        if (!found) resource++;
      end
      if (list == 1 && match_mode == 0) note($sformatf("resource %0d is the first to run with the second configuration", resource));
      match_mode = list;
      match_list = list;
      match_resource = resource;
      match_taken = 1;
    end

    if (records_total < RECORD_DEPTH) begin
      record_end_cycle[records_total] = cycle;
      record_resource[records_total] = match_resource;
    end
    records_total++;
  endfunction

  function automatic bit rest_empty(int list, int from);
    for (int k = from; k < resource_count; k++)
      if (resource_records[list][k] != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit records_complete();
    if (match_resource >= 0 && match_taken < resource_records[match_list][match_resource]) return 1'b0;
    if (rest_empty(match_mode, match_resource + 1)) return 1'b1;
    return alt_present && match_mode == 0 && rest_empty(1, match_resource + 1);
  endfunction

  function automatic bit all_records_received();
    return records_complete() && pass_index + 1 >= stream_passes;
  endfunction

  function automatic void restart_matching();
    record_fill = 0;
    match_mode = 0;
    match_resource = -1;
    match_list = 0;
    match_taken = 0;
    records_total = 0;
    pass_index = 0;
  endfunction

  // Sample handshakes and count reset edges
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n_q <= rst_n;
    if (!rst_n) since_fall <= rst_n_q ? 1 : (since_fall < 1000 ? since_fall + 1 : since_fall);
    else since_rise <= !rst_n_q ? 1 : (since_rise < 1000 ? since_rise + 1 : since_rise);
    if (!rst_n && rst_n_q) edges_after_fall <= 1;
    else if (edges_after_fall > 0 && edges_after_fall < 1000) edges_after_fall <= edges_after_fall + 1;
    last_clk_rise <= $realtime;
    ce_tvalid_q <= ce_tvalid;
    ce_tready_q <= ce_tready;
    cim_tvalid_q <= cim_tvalid;
    cim_tready_q <= cim_tready;
    rec_tvalid_q <= rec_tvalid;
    rec_tready_q <= rec_tready;
    rec_tlast_q <= rec_tlast;
    rec_tdata_q <= rec_tdata;
    rec_tvalid_q2 <= rec_tvalid_q;
    rec_tready_q2 <= rec_tready_q;
    rec_tlast_q2 <= rec_tlast_q;
    rec_tdata_q2 <= rec_tdata_q;
  end

  // Keep records sent per ring cycle
  initial for (int i = 0; i < 64; i++) sent_history[i] = 0;

  always @(posedge ring_clk) begin
    sent_history[ring_cycle % 64] <= tlast_count;
    ring_cycle <= ring_cycle + 1;
  end

  // Drive the streams
  function automatic void ce_idle();
    ce_tvalid = 1'b0;
    ce_tdata = {next_random(), next_random(), next_random(), next_random()};
    ce_tuser = next_random();
    ce_tlast = next_random();
  endfunction

  function automatic void cim_idle();
    cim_tvalid = 1'b0;
    cim_tdata = {next_random(), next_random(), next_random(), next_random()};
    cim_tuser = next_random();
    cim_tlast = next_random();
  endfunction

  function automatic bit cim_release_ok();
    if (!late_mode || !cim_at_packet_start) return 1'b1;
    if (cim_packet == 0) return late_first_go;
    if (cim_packet % 2 == 1) return cycle >= cim_release_cycle;
    return records_total >= cim_packet || cycle >= cim_release_cycle + 4000;
  endfunction

  // Check and drive at every falling edge
  // Signals sampled at the rising edge just passed are judged here, and the
  // bench's inputs change here, half a cycle away from any sampling edge.
  always @(negedge clk) begin
    bit window;
    bit drive;
    bit ce_transfer;
    bit cim_transfer;
    bit rec_transfer;

    // Judge from the third edge after a fall, however short the pulse
    // A pulse of one or two clk edges has already ended when the internal
    // reset asserts. With test_mode at 1 the reset ends with the pin, so only
    // the low part of the pulse is judged.
    if (edges_after_fall >= 3) judged = 1'b1;
    window = judged && edges_after_fall >= 3 && (!rst_n_q || (since_rise <= 4 && !test_mode));

    // Check the core reset window
    if (window && (ce_tready_q || cim_tready_q || rec_tvalid_q))
      fail($sformatf("core reset: ce_tready %0d, cim_tready %0d, rec_tvalid %0d at cycle %0d, expected all low from the second edge after rst_n falls to the fourth after it rises",
                     ce_tready_q, cim_tready_q, rec_tvalid_q, cycle));

    // Start a new record list at the reset
    if (judged && !rst_n_q && since_fall == 3) begin
      if (record_fill > 0) note($sformatf("core reset cut a record after %0d beats", record_fill));
      record_fill = 0;
      tlast_count = 0;
    end

    // Check the first beat after the reset
    if (judged && rst_n_q && since_rise == 5) begin
      if (ce_offered_first && !ce_tready_q)
        fail("ce_tready low in the first cycle after the core reset, expected the offered beat to be taken");
      if (cim_offered_first && !cim_tready_q)
        fail("cim_tready low in the first cycle after the core reset, expected the offered beat to be taken");
      if (!failed && (ce_offered_first || cim_offered_first)) note("beats offered in the first cycle after the core reset were taken");
    end

    // Check results held while stalled
    if (judged && rec_tvalid_q2 && !rec_tready_q2 && !window
        && (!rec_tvalid_q || rec_tdata_q != rec_tdata_q2 || rec_tlast_q != rec_tlast_q2))
      fail($sformatf("result beat changed while stalled at cycle %0d: tvalid %0d, data %016h last %0d, expected %016h last %0d held",
                     cycle, rec_tvalid_q, rec_tdata_q, rec_tlast_q, rec_tdata_q2, rec_tlast_q2));

    if (judged && forbid_records && rec_tvalid_q)
      fail($sformatf("rec_tvalid high at cycle %0d while no configuration is in place, expected no resource to run", cycle));

    // Count the transfers of the edge just passed
    ce_transfer = judged && ce_tvalid_q && ce_tready_q;
    cim_transfer = judged && cim_tvalid_q && cim_tready_q;
    rec_transfer = judged && rec_tvalid_q && rec_tready_q;

    if (ce_transfer) begin
      ce_index++;
      last_progress = cycle;
    end

    if (cim_transfer) begin
      if (cim_beats[cim_index % cim_count][136]) begin
        cim_packet++;
        cim_at_packet_start = 1'b1;
        cim_release_cycle = cycle + ((cim_packet % 2 == 1) ? longint'(next_random() % 16) : 0);
      end else begin
        cim_at_packet_start = 1'b0;
      end
      cim_index++;
      last_progress = cycle;
    end

    input_idle_cycles = (ce_transfer || cim_transfer) ? 0 : input_idle_cycles + 1;

    if (rec_transfer) begin
      record_buffer[record_fill] = {rec_tlast_q, rec_tdata_q};
      record_fill++;
      last_progress = cycle;
      last_rec_cycle = cycle;
      if (rec_tlast_q) tlast_count++;
      if (rec_tlast_q || record_fill == RECORD_BEATS) begin
        record_received();
        record_fill = 0;
      end
    end

    // Drive the channel-estimate stream
    drive = judged && rst_n_q && since_rise >= 4;
    if (!drive) ce_idle();
    else if (!ce_tvalid || ce_transfer) begin
      if (ce_index < ce_limit && (wrap || ce_index < ce_count) && (since_rise == 4 || !chance(ce_gap))) begin
        ce_tvalid = 1'b1;
        ce_tdata = ce_beats[ce_index % ce_count][127:0];
        ce_tuser = ce_beats[ce_index % ce_count][134:128];
        ce_tlast = ce_beats[ce_index % ce_count][136];
      end else begin
        ce_idle();
      end
    end
    ce_offered_first = drive && since_rise == 4 && ce_tvalid;

    // Drive the residual stream
    // Omitted packets are stepped over without a transfer.
    while (cim_at_packet_start && cim_packet < cim_packet_count && cim_omitted[cim_packet]) begin
      cim_packet++;
      cim_index = (cim_packet < cim_packet_count) ? cim_packet_start[cim_packet] : cim_count;
    end
    if (!drive) cim_idle();
    else if (!cim_tvalid || cim_transfer) begin
      if (cim_index < cim_limit && (wrap || cim_index < cim_count) && cim_release_ok() && (since_rise == 4 || !chance(cim_gap))) begin
        cim_tvalid = 1'b1;
        cim_tdata = cim_beats[cim_index % cim_count][127:0];
        cim_tuser = cim_beats[cim_index % cim_count][133:128];
        cim_tlast = cim_beats[cim_index % cim_count][136];
      end else begin
        cim_idle();
      end
    end
    cim_offered_first = drive && since_rise == 4 && cim_tvalid;

    // Drive the result ready
    if (!judged) rec_tready = 1'b0;
    else if (rec_ready_mode == 0) rec_tready = 1'b1;
    else if (rec_ready_mode == 1) rec_tready = chance(rec_ready_percent);
    else rec_tready = 1'b0;
  end

  // Ring access
  task automatic ring_tick(input logic shift, input logic update, input logic capture, input logic data);
    ring_shift = shift;
    ring_update = update;
    ring_capture = capture;
    ring_in = data;
    @(negedge ring_clk);
  endtask

  task automatic ring_idle();
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_shift_config(int line, bit align);
    if (align) @(negedge ring_clk);
    for (int i = 0; i < CONFIG_BITS; i++) ring_tick(1'b1, 1'b0, 1'b0, config_lines[line][i]);
    ring_idle();
  endtask

  task automatic ring_update_pulse();
    @(negedge ring_clk);
    ring_tick(1'b0, 1'b1, 1'b0, 1'b0);
    ring_idle();
  endtask

  task automatic configure(int line);
    note($sformatf("shifting configuration %0d into the ring", line));
    ring_shift_config(line, 1'b1);
    ring_update_pulse();
    note($sformatf("configuration %0d updated", line));
  endtask

  // Capture and read the status word
  // Bits 63:48 must lie between the records sent STATUS_AGE ring cycles
  // before the capture and those sent by the first read.
  task automatic ring_read_status(bit align, output logic [STATUS_BITS-1:0] word, output int unsigned sent_low, output int unsigned sent_high);
    if (align) @(negedge ring_clk);
    sent_low = (ring_cycle > STATUS_AGE) ? sent_history[(ring_cycle - 1 - STATUS_AGE) % 64] : 0;
    ring_tick(1'b0, 1'b0, 1'b1, 1'b0);
    sent_high = tlast_count;
    for (int i = 0; i < STATUS_BITS; i++) begin
      word[i] = ring_out;
      if (i < STATUS_BITS - 1) ring_tick(1'b1, 1'b0, 1'b0, 1'b0);
    end
    ring_idle();
  endtask

  function automatic string status_text(logic [STATUS_BITS-1:0] word);
    return $sformatf("ce_dropped %0d, cim_dropped %0d, residual_discarded %0d, subband_skipped %0d, resource_dropped %0d, update_refused %0d, records_sent %0d, acc_saturated %0d",
                     word[7:0], word[15:8], word[23:16], word[31:24], word[39:32], word[47:40], word[63:48], word[71:64]);
  endfunction

  task automatic check_status_word(logic [STATUS_BITS-1:0] wanted);
    logic [STATUS_BITS-1:0] word;
    int unsigned sent_low;
    int unsigned sent_high;
    repeat (STATUS_AGE + 8) @(negedge ring_clk);
    ring_read_status(1'b0, word, sent_low, sent_high);
    if (word !== wanted)
      fail($sformatf("status mismatch: got %s; expected %s", status_text(word), status_text(wanted)));
    else
      note($sformatf("status %s", status_text(word)));
  endtask

  task automatic check_status(int refused);
    logic [STATUS_BITS-1:0] wanted;
    wanted = expected_status;
    wanted[47:40] = refused;
    check_status_word(wanted);
  endtask

  // Check a status word captured in mid-run
  // No 8-bit counter may pass its final value, and records_sent must be a
  // count that the output really showed within the stated age.
  task automatic check_status_midrun(bit align, int refused_max, bit exact);
    logic [STATUS_BITS-1:0] word;
    int unsigned sent_low;
    int unsigned sent_high;
    int unsigned sent;
    ring_read_status(align, word, sent_low, sent_high);
    sent = word[63:48];
    note($sformatf("status in mid-run %s", status_text(word)));
    if (!alt_present)
      for (int f = 0; f < 5; f++)
        if (word[8 * f +: 8] > expected_status[8 * f +: 8])
          fail($sformatf("status in mid-run: counter %0d is %0d, above its expected final value %0d", f, word[8 * f +: 8], expected_status[8 * f +: 8]));
    if (word[47:40] > refused_max)
      fail($sformatf("status in mid-run: update_refused %0d, expected at most %0d", word[47:40], refused_max));

    // Each case clamps the same subbands under both of its configurations
    if (word[71:64] > expected_status[71:64])
      fail($sformatf("status in mid-run: acc_saturated %0d, above its expected final value %0d", word[71:64], expected_status[71:64]));
    if (exact && sent != sent_high[15:0])
      fail($sformatf("status in mid-run: records_sent %0d with the output stalled, expected %0d", sent, sent_high));
    if (!exact && (sent < sent_low[15:0] || sent > sent_high[15:0]))
      fail($sformatf("status in mid-run: records_sent %0d, expected between %0d and %0d", sent, sent_low, sent_high));
  endtask

  // Reset the ring alone
  // With poke set, every ring input is held high while the ring is in reset
  // (third edge after the fall to fourth after the rise), where it must be
  // ignored. The task returns at the falling edge after the fourth edge, so
  // the next ring_tick acts in the first cycle after the reset.
  task automatic ring_reset_pulse(bit poke);
    @(negedge ring_clk);
    #0.1 ring_rst_n = 1'b0;
    note("ring reset asserted");
    ring_tick(1'b0, 1'b0, 1'b0, 1'b0);
    ring_tick(1'b0, 1'b0, 1'b0, 1'b0);
    for (int i = 0; i < 2; i++) begin
      if (ring_out !== 1'b0) fail("ring_out high in ring reset, expected 0 from the second edge");
      ring_tick(poke, poke, poke, poke);
    end
    #0.1 ring_rst_n = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (ring_out !== 1'b0) fail("ring_out high in ring reset, expected 0 until the fourth edge after release");
      ring_tick(poke, poke, poke, poke);
    end
    ring_idle();
    note("ring reset released");
  endtask

  // Assert and release the core reset
  task automatic core_reset_assert();
    @(negedge clk);
    #0.1 rst_n = 1'b0;
    note("core reset asserted");
    while (since_fall < 3 || rst_n_q) @(negedge clk);
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    #0.1 rst_n = 1'b1;
    note("core reset released");
  endtask

  task automatic restart_streams();
    ce_index = 0;
    cim_index = 0;
    cim_packet = 0;
    cim_at_packet_start = 1'b1;
    ce_limit = ce_count;
    cim_limit = cim_count;
    wrap = 1'b0;
    restart_matching();
  endtask

  // Power up with both resets
  task automatic power_up();
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (3) @(negedge ring_clk);
        #0.1 ring_rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);
      end
      begin
        repeat (12) @(negedge clk);
        #0.1 rst_n = 1'b1;
      end
    join
    note("both resets released");
  endtask

  // Waiting
  task automatic check_progress(string what);
    if (cycle - last_progress > PROGRESS_LIMIT)
      fail($sformatf("no transfer for %0d cycles while %s: ce beat %0d of %0d, cim beat %0d of %0d, %0d records received",
                     PROGRESS_LIMIT, what, ce_index, ce_count, cim_index, cim_count, records_total));
  endtask

  task automatic wait_records(int count, string what);
    last_progress = cycle;
    while (records_total < count && !failed) begin
      @(negedge clk);
      check_progress(what);
    end
  endtask

  task automatic wait_done();
    note("waiting for every result record");
    last_progress = cycle;
    while (!(all_records_received() && ce_index >= stream_passes * ce_count && cim_index >= stream_passes * cim_count) && !failed) begin
      @(negedge clk);
      check_progress("waiting for the last result record");
    end
    repeat (200) @(negedge clk);
    note($sformatf("all %0d result records received and exact", records_total));
  endtask

  // Tests
  task automatic run_plain(int gap, int ready_percent, bit midrun);
    ce_limit = ce_count;
    cim_limit = cim_count;
    ce_gap = gap;
    cim_gap = gap;
    rec_ready_mode = (ready_percent >= 100) ? 0 : 1;
    rec_ready_percent = ready_percent;
    power_up();
    configure(0);
    if (midrun) begin
      wait_records(records_total + 1 + (record_lines[0] / RECORD_BEATS) / 2, "waiting for half of the records");
      check_status_midrun(1'b1, 0, 1'b0);
    end
    wait_done();
    check_status(0);
  endtask

  // Saturate the accumulators
  // The first pass is cut by a core reset while the second resource runs,
  // after the first resource has counted, and sent again from the start.
  // The case is then repeated until acc_saturated has passed 255.
  task automatic run_saturate();
    if (case_passes < 2) begin
      fail($sformatf("case %s runs once, so acc_saturated cannot reach 255", case_name));
      return;
    end
    ce_limit = ce_count;
    cim_limit = cim_count;
    rec_ready_mode = 0;
    power_up();
    configure(0);

    // Reset the core in mid-resource
    // The shift register still holds configuration 0, so an update in reset
    // brings it back once the core leaves reset.
    wait_records(2, "waiting for the first resource's records");
    repeat (20) @(negedge clk);
    core_reset_assert();
    restart_streams();
    @(negedge ring_clk);
    ring_tick(1'b0, 1'b1, 1'b0, 1'b0);
    ring_idle();
    note("configuration 0 updated with the core in reset");

    // Read the counters with the core still in reset
    // The status hand-over goes on during a core reset, so a word captured
    // now must show every core counter cleared, acc_saturated included.
    note("reading the status with the core in reset");
    check_status_word('0);
    repeat (3) @(negedge ring_clk);
    core_reset_release();

    // Check the count of one pass
    wait_done();
    check_status(0);

    // Check the count after every pass
    wrap = 1'b1;
    stream_passes = case_passes;
    ce_limit = case_passes * ce_count;
    cim_limit = case_passes * cim_count;
    note($sformatf("sending the case %0d more times", case_passes - 1));
    wait_done();
    check_status_word(repeated_status);
  endtask

  // Check the reset bypass in test mode
  // With test_mode high each internal reset follows its pin, so the handshake
  // outputs fall before any clk edge and the shift register clears at the
  // first ring_clk edge instead of the second.
  task automatic check_test_mode_reset();
    logic [STATUS_BITS-1:0] word;
    int unsigned sent_low;
    int unsigned sent_high;
    int lowest;

    ring_read_status(1'b1, word, sent_low, sent_high);
    lowest = 0;
    while (lowest < STATUS_BITS && !word[lowest]) lowest++;
    if (lowest == STATUS_BITS) begin
      fail("status word is 0, so the test mode ring reset cannot be seen");
      return;
    end
    ring_tick(1'b0, 1'b0, 1'b1, 1'b0);
    for (int i = 0; i < lowest; i++) ring_tick(1'b1, 1'b0, 1'b0, 1'b0);
    ring_idle();
    if (ring_out !== 1'b1) fail($sformatf("ring_out 0 after shifting status bit %0d out, expected 1", lowest));

    @(negedge clk);
    test_mode = 1'b1;
    #0.1 rst_n = 1'b0;
    #0.1;
    if (ce_tready !== 1'b0 || cim_tready !== 1'b0 || rec_tvalid !== 1'b0)
      fail("handshake outputs high right after rst_n fell in test mode, expected the reset to act at once");

    @(negedge ring_clk);
    #0.1 ring_rst_n = 1'b0;
    @(negedge ring_clk);
    if (ring_out !== 1'b0) fail("ring_out still high one ring_clk edge after ring_rst_n fell in test mode, expected 0");
    note("resets act at once in test mode");
  endtask

  task automatic run_workload();
    longint first_end;
    longint last_end;
    real interval;
    int first_resource;

    run_plain(0, 100, 1'b0);
    if (records_total < 2 || meta[5] == 0) begin
      fail("workload case too small to measure the vector interval");
      return;
    end
    first_resource = record_resource[0];
    first_end = record_end_cycle[0];
    for (int r = 0; r < records_total && r < RECORD_DEPTH; r++)
      if (record_resource[r] == first_resource) first_end = record_end_cycle[r];
    last_end = record_end_cycle[records_total - 1];
    interval = real'(last_end - first_end) / real'(meta[5]);
    interval = $floor(interval * 100.0 + 0.5) / 100.0;
    note($sformatf("%0d cycles for %0d interferer vectors after the first resource", last_end - first_end, meta[5]));
    $display("FIGURE vector_interval %0.2f", interval);
    if (interval > 3.0) fail($sformatf("vector interval %0.2f cycles, expected at most 3.00", interval));
  endtask

  // Withhold residual records
  // Pairing is by tag, so a missing record costs only its own subband. The
  // last record of a multi-subband resource and every record of the next
  // resource are withheld, and the final record of the case is always sent,
  // because the engine waits on an empty queue.
  function automatic void omit_record(int resource, int subband);
    int record;
    int found;

    found = -1;
    for (int r = 0; r < resource_records[0][resource]; r++) begin
      record = resource_first[0][resource] + r;
      if (int'(rec_main[record * RECORD_BEATS][8:7]) == subband) found = record;
    end
    for (int p = 0; p < cim_packet_count; p++)
      if (int'(cim_beats[cim_packet_start[p]][133:130]) == resource_seq[resource]
          && int'(cim_beats[cim_packet_start[p]][129:128]) == subband) cim_omitted[p] = 1'b1;
    if (found < 0) begin
      fail($sformatf("resource %0d has no record of subband %0d to withhold", resource, subband));
      return;
    end

    for (int line = found * RECORD_BEATS; line < record_lines[0] - RECORD_BEATS; line++)
      rec_main[line] = rec_main[line + RECORD_BEATS];
    record_lines[0] -= RECORD_BEATS;
    expected_status[31:24] += 1;
    expected_status[63:48] -= 1;
    assign_records(0);
    note($sformatf("residual record of resource %0d subband %0d withheld", resource, subband));
  endfunction

  task automatic run_missing();
    int partial;
    int whole;

    if (expected_status[71:64] != 0) begin
      fail($sformatf("case %s has clamped subbands, so the count after withholding records is not known", case_name));
      return;
    end
    partial = -1;
    for (int k = 0; k < resource_count - 2 && partial < 0; k++)
      if (resource_records[0][k] >= 2) partial = k;
    whole = partial + 1;
    if (partial < 0 || resource_records[0][whole] == 0) begin
      fail($sformatf("case %s has no resource pair to withhold records from", case_name));
      return;
    end
    omit_record(partial, int'(rec_main[(resource_first[0][partial] + resource_records[0][partial] - 1) * RECORD_BEATS][8:7]));
    for (int r = resource_records[0][whole] - 1; r >= 0; r--)
      omit_record(whole, int'(rec_main[(resource_first[0][whole] + r) * RECORD_BEATS][8:7]));
    run_plain(0, 100, 1'b0);
  endtask

  task automatic run_late();
    ce_limit = ce_count;
    cim_limit = cim_count;
    late_mode = 1'b1;
    rec_ready_mode = 0;
    power_up();
    configure(0);
    repeat (200) @(negedge clk);
    late_first_go = 1'b1;
    note("residual records released one by one behind their subbands");
    wait_done();
    check_status(0);
  endtask

  task automatic run_backpressure();
    longint start;
    ce_limit = ce_count;
    cim_limit = cim_count;
    ce_gap = 30;
    cim_gap = 30;
    rec_ready_mode = 1;
    rec_ready_percent = 60;
    power_up();
    configure(0);
    wait_records(1, "waiting for the first record");

    // Stall the output until both inputs stop
    // With more than 102 records still to come, the record queue fills and
    // the engine stops, so both inputs must stop with beats left to send.
    rec_ready_mode = 2;
    note("rec_tready held low");
    start = cycle;
    while (!failed && input_idle_cycles < 400 && !(ce_index >= ce_count && cim_index >= cim_count && input_idle_cycles >= 3000)) begin
      @(negedge clk);
      if (cycle - start > 100000) fail("inputs never stalled with rec_tready held low");
    end
    note($sformatf("inputs stalled after %0d cycles: ce beat %0d of %0d, cim beat %0d of %0d, %0d records received",
                   cycle - start, ce_index, ce_count, cim_index, cim_count, records_total));
    if (record_lines[0] / RECORD_BEATS - records_total > 102 + 8 && ce_index >= ce_count && cim_index >= cim_count)
      fail($sformatf("all input taken with rec_tready low and %0d records outstanding, expected the inputs to stall once 102 records are queued",
                     record_lines[0] / RECORD_BEATS - records_total));
    check_status_midrun(1'b1, 0, 1'b1);

    // Release with random ready and long stalls
    while (!failed && !(all_records_received() && ce_index >= ce_count && cim_index >= cim_count)) begin
      rec_ready_mode = 1;
      rec_ready_percent = 40;
      repeat (1500) @(negedge clk);
      rec_ready_mode = 2;
      repeat (500) @(negedge clk);
      check_progress("releasing the result stream");
    end
    rec_ready_mode = 1;
    wait_done();
    check_status(0);
  endtask

  task automatic run_ring();
    int hold;
    real release_ns;

    if (!alt_present) begin
      fail($sformatf("case %s has one configuration, the ring test needs two", case_name));
      return;
    end
    hold = (resource_count > 3) ? resource_count - 3 : 1;
    if (record_difference_last_resource() == 0) begin
      fail("last resource gives the same records under both configurations, so the update cannot be seen");
      return;
    end
    ce_limit = resource_start[hold];
    cim_limit = cim_count;
    power_up();
    configure(0);

    // Shift the second configuration while resources run
    // The held resources are released so that the first of them is complete
    // a little before the update edge and runs across it.
    release_ns = CONFIG_BITS * 10.0 - (resource_beats[hold] + 30) * period_ns;
    note($sformatf("shifting configuration 1 into the ring, resources from %0d held", hold));
    @(negedge ring_clk);
    fork
      ring_shift_config(1, 1'b0);
      begin
        #(release_ns);
        ce_limit = ce_count;
        note("held resources released");
      end
    join

    // Update and shift at one edge, then update again while pending
    ring_tick(1'b1, 1'b1, 1'b0, 1'b1);
    ring_tick(1'b0, 1'b1, 1'b0, 1'b0);
    ring_idle();
    note("configuration 1 updated, second update sent while the request is pending");

    repeat (20) @(negedge ring_clk);
    check_status_midrun(1'b0, 1, 1'b0);
    wait_done();
    if (match_list != 1)
      fail("last resource ran with configuration 0, expected configuration 1 after the update");
    if (match_mode == 1 && record_lines[0] != record_lines[1]) expected_status[63:48] = records_total;
    check_status(1);
  endtask

  function automatic int record_difference_last_resource();
    int k;
    k = resource_count - 1;
    if (resource_records[0][k] != resource_records[1][k]) return 1;
    for (int r = 0; r < resource_records[0][k]; r++)
      for (int b = 0; b < RECORD_BEATS; b++)
        if (rec_main[(resource_first[0][k] + r) * RECORD_BEATS + b] != rec_alt[(resource_first[1][k] + r) * RECORD_BEATS + b]) return 1;
    return 0;
  endfunction

  task automatic run_core_reset();
    longint start;

    // Pause in mid-packet on a second pass of both streams
    // The whole case is sent once, then both streams start over and stop a
    // few beats into their first packet, so the reset finds them mid-packet.
    if (record_lines[0] / RECORD_BEATS < 2 || ce_count == 0 || cim_count == 0) begin
      fail($sformatf("case %s too small for a core reset with a stalled record", case_name));
      return;
    end
    wrap = 1'b1;
    ce_limit = ce_count + 3;
    cim_limit = cim_count + 2;
    rec_ready_mode = 0;
    power_up();
    configure(0);

    // Stall the output with a record waiting
    wait_records(1, "waiting for the first record");
    rec_ready_mode = 2;
    note("rec_tready held low");
    start = cycle;
    while (!failed && !(rec_tvalid_q && rec_tvalid_q2 && ce_index == ce_limit && cim_index == cim_limit)) begin
      @(negedge clk);
      if (cycle - start > 20000)
        fail($sformatf("core reset point not reached: rec_tvalid %0d, ce beat %0d of %0d, cim beat %0d of %0d",
                       rec_tvalid_q, ce_index, ce_limit, cim_index, cim_limit));
    end
    repeat (8) @(negedge clk);
    note($sformatf("record waiting, ce stopped at beat %0d and cim at beat %0d, both in mid-packet", ce_index, cim_index));

    // Reset the core and update the ring twice meanwhile
    core_reset_assert();
    restart_streams();
    @(negedge ring_clk);
    ring_tick(1'b0, 1'b1, 1'b0, 1'b0);
    ring_tick(1'b1, 1'b0, 1'b0, 1'b1);
    ring_tick(1'b0, 1'b1, 1'b0, 1'b0);
    ring_idle();
    note("two ring updates sent with the core in reset");
    repeat (3) @(negedge ring_clk);
    rec_ready_mode = 0;
    core_reset_release();

    wait_done();
    check_status(1);
  endtask

  task automatic run_ring_reset();
    logic [STATUS_BITS-1:0] word;
    int unsigned sent_low;
    int unsigned sent_high;
    longint start;

    ce_limit = 0;
    cim_limit = 0;
    rec_ready_mode = 0;
    power_up();
    configure(0);
    repeat (20) @(negedge ring_clk);

    // Raise a request with the core held in reset
    // The core reset must clear the table that the first update filled, and
    // the ring reset must withdraw the new request, so nothing may run after.
    core_reset_assert();
    ring_update_pulse();
    note("configuration 0 updated with the core in reset");
    repeat (4) @(negedge ring_clk);

    // Withdraw it with a ring reset, then release the core
    ring_reset_pulse(1'b0);
    restart_streams();
    forbid_records = 1'b1;
    fork
      begin
        #25.0;
        core_reset_release();
      end
    join_none

    // Shift from the first ring cycle after the reset
    note("shifting configuration 0 from the first cycle after the ring reset, no record allowed meanwhile");
    ring_shift_config(0, 1'b0);
    @(negedge ring_clk);
    forbid_records = 1'b0;
    ring_tick(1'b0, 1'b1, 1'b0, 1'b0);
    ring_idle();
    note("configuration 0 updated");

    // Reset the ring while an update is being acknowledged
    // The update in the first cycle after the reset copies the cleared shift
    // register, so enable falls and no resource may be selected after it.
    repeat (10) @(negedge ring_clk);
    ring_update_pulse();
    ring_reset_pulse(1'b0);
    ring_tick(1'b0, 1'b1, 1'b0, 1'b0);
    ring_idle();
    note("cleared configuration updated in the first cycle after the ring reset");

    // Check that the engine stops
    start = cycle;
    last_rec_cycle = cycle;
    while (!failed && cycle - last_rec_cycle < 3000) begin
      @(negedge clk);
      if (cycle - start > 40000) fail("results never stopped after enable was cleared");
    end
    if (records_complete())
      fail("every resource ran, expected the update in the first cycle after the ring reset to clear enable and stop selection");
    note($sformatf("engine stopped with enable 0 after %0d records", records_total));

    // Restart with configuration 0
    forbid_records = 1'b1;
    note("shifting configuration 0 into the ring, no record allowed meanwhile");
    ring_shift_config(0, 1'b1);
    @(negedge ring_clk);
    forbid_records = 1'b0;
    ring_tick(1'b0, 1'b1, 1'b0, 1'b0);
    ring_idle();
    note("configuration 0 updated");

    // Reset the ring alone while resources run
    // An update just before the reset is withdrawn or copied whole, and both
    // leave configuration 0. Inputs held high during the reset must be
    // ignored, or an update of the cleared shift register would stop the engine.
    wait_records(records_total + 1, "waiting for the next record");
    ring_update_pulse();
    ring_reset_pulse(1'b1);
    ring_read_status(1'b0, word, sent_low, sent_high);
    if (word !== '0)
      fail($sformatf("status captured in the first cycle after the ring reset: %s, expected 0", status_text(word)));
    else
      note("status captured in the first cycle after the ring reset is 0");

    check_status_midrun(1'b1, 0, 1'b0);
    wait_done();
    check_status(0);
  endtask

  // Release both resets after a set number of low edges
  // The two pins are released on their own clocks, each at the falling edge
  // after its last low rising edge.
  task automatic release_resets(int core_edges, int ring_edges);
    fork
      begin
        repeat (ring_edges) @(posedge ring_clk);
        @(negedge ring_clk);
        #0.1 ring_rst_n = 1'b1;
      end
      begin
        repeat (core_edges) @(posedge clk);
        @(negedge clk);
        #0.1 rst_n = 1'b1;
      end
    join
    note($sformatf("rst_n released after clk edge %0d, ring_rst_n after ring_clk edge %0d", core_edges, ring_edges));

    // Let both synchronizers settle before test_mode falls
    repeat (6) @(negedge ring_clk);
    test_mode = 1'b0;
    note("both internal resets ended");
  endtask

  // Send the case's packets with no configuration in place
  // enable is 0 after the core reset, so every packet must wait in its buffer
  // and no record may leave however long the wait.
  task automatic send_unconfigured(string when);
    longint start;
    ce_limit = ce_count;
    cim_limit = cim_count;
    start = cycle;
    while (!failed && (ce_index < ce_count || cim_index < cim_count)) begin
      @(negedge clk);
      if (cycle - start > 4000)
        fail($sformatf("packets not taken %s: ce beat %0d of %0d, cim beat %0d of %0d", when, ce_index, ce_count, cim_index, cim_count));
    end
    note($sformatf("%0d channel-estimate and %0d residual beats taken %s, waiting 5 us for any record", ce_count, cim_count, when));
    #5000.0;
    note($sformatf("no record left %s", when));
    check_status_word('0);
  endtask

  // Change test_mode with both clocks stopped
  // The flow bounds test_mode by one 10 ns shift period, which a running clk
  // cannot give, so both clocks stand still for 10 ns after the change.
  task automatic set_test_mode(bit value);
    clk_hold = 1'b1;
    ring_clk_hold = 1'b1;
    #20.0;
    test_mode = value;
    #10.0;
    clk_hold = 1'b0;
    ring_clk_hold = 1'b0;
    note($sformatf("test_mode set to %0d with both clocks stopped", value));
  endtask

  // Withdraw a request a set number of clk edges after it is raised
  // The update edge is kept 0.15 ns or more from every clk edge, so the count
  // of clk edges after it is exact. rst_n stays low across one clk edge and
  // ring_rst_n across three ring_clk edges.
  task automatic withdraw_request(int edges);
    real offset;

    // Pick an update edge clear of the clk edges
    do begin
      @(negedge ring_clk);
      offset = $realtime + 5.0 - last_clk_rise;
      offset -= period_ns * $floor(offset / period_ns);
    end while (offset < 0.15 || offset > period_ns - 0.15);

    // Raise the request and reset both domains after the chosen clk edge
    ring_update = 1'b1;
    @(posedge ring_clk);
    repeat (edges) @(posedge clk);
    #0.1;
    ring_update = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    restart_streams();
    ce_limit = 0;
    cim_limit = 0;

    // Release rst_n after one clk edge and send the packets again
    fork
      begin
        @(posedge clk);
        @(negedge clk);
        #0.1 rst_n = 1'b1;
        ce_limit = ce_count;
        cim_limit = cim_count;
      end
      begin
        repeat (3) @(posedge ring_clk);
        @(negedge ring_clk);
        #0.1 ring_rst_n = 1'b1;
      end
    join
    note($sformatf("request withdrawn by both resets after clk edge %0d, rst_n low across one clk edge", edges));
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic run_power_up();
    int core_edges;
    int ring_edges;

    // Pick the reset lengths from the seed
    core_edges = 1 + (seed + 3) % 4;
    ring_edges = 3 + ((seed + 3) / 4) % 2;
    ce_limit = 0;
    cim_limit = 0;
    rec_ready_mode = 0;
    forbid_records = 1'b1;
    test_mode = (bypass_resets != 0);
    #0.1;
    note($sformatf("power-up outputs: rec_tdata %016h, rec_tvalid %0d, ce_tready %0d, cim_tready %0d, ring_out %0d, test_mode %0d",
                   rec_tdata, rec_tvalid, ce_tready, cim_tready, ring_out, test_mode));

    // Assert both resets before the first edge of either clock
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    note("both resets asserted at power-up");
    release_resets(core_edges, ring_edges);
    send_unconfigured("after power-up");

    // Raise a request that the core cannot see
    // With clk held low the request cannot cross, so it is still pending when
    // both resets fall. The ring reset withdraws it, so nothing may run.
    clk_hold = 1'b1;
    #5.0;
    note("clk stopped");
    ring_shift_config(0, 1'b1);
    ring_update_pulse();
    note("configuration 0 updated with clk stopped, request pending");

    // Reset both domains just after a ring_clk edge and start clk
    // This gives the ring reset the longest time to act, so a core that copies
    // a request as soon as its own reset ends sees the request still raised.
    @(posedge ring_clk);
    #0.1;
    test_mode = (bypass_resets != 0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    restart_streams();
    ce_limit = 0;
    cim_limit = 0;
    clk_hold = 1'b0;
    note("both resets asserted and clk started");
    release_resets(core_edges, ring_edges);
    send_unconfigured("after the stopped-clock reset");

    // Withdraw requests that the core has started to synchronize
    // With test_mode at 1 the core reset follows rst_n, so a short pulse can
    // end while the second synchronizer stage still holds the request. A copy
    // made before the pulse is cleared by it, so only a copy after the release
    // can make records. Each trial's packets wait while the next shift runs.
    set_test_mode(1'b1);
    for (int edges = 1; edges <= 4; edges++) begin
      note($sformatf("shifting configuration 0 into the ring for a request withdrawn after clk edge %0d", edges));
      ring_shift_config(0, 1'b1);
      if (ce_index < ce_count || cim_index < cim_count)
        fail($sformatf("packets not taken after the withdrawn request: ce beat %0d of %0d, cim beat %0d of %0d", ce_index, ce_count, cim_index, cim_count));
      withdraw_request(edges);
    end
    send_unconfigured("after the withdrawn requests");
    set_test_mode(1'b0);

    // Configure and run the case
    note("shifting configuration 0 into the ring, no record allowed meanwhile");
    ring_shift_config(0, 1'b1);
    @(negedge ring_clk);
    forbid_records = 1'b0;
    ring_tick(1'b0, 1'b1, 1'b0, 1'b0);
    ring_idle();
    note("configuration 0 updated");
    wait_done();
    check_status(0);
  endtask

  // Watchdog
  task automatic watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: run still going after %0.1f us, %0d records received", limit_ns / 1000.0, records_total));
  endtask

  initial begin
    real limit_ns;

    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "late": case_name = "basic";
        "missing": case_name = "basic";
        "core_reset": case_name = "short";
        "ring_reset": case_name = "workload";
        "power_up": case_name = "short";
        default: case_name = test_name;
      endcase
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test_mode=%d", bypass_resets));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 32'h1;
    note($sformatf("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns));

    load_case();
    limit_ns = 40000.0 + 3.0 * 12500.0 + 4.0 * (ce_count + cim_count + 2 * record_lines[0]) + 8.0 * real'(meta[5]);
    if (test_name == "late") limit_ns += 4000.0 * real'(cim_packet_count);
    if (test_name == "core_reset") limit_ns += 4.0 * (ce_count + cim_count + record_lines[0]);
    if (test_name == "power_up") limit_ns += 80000.0;
    if (test_name == "saturate") limit_ns += case_passes * (4.0 * (ce_count + cim_count + 2 * record_lines[0]) + 8.0 * real'(meta[5]));
    fork
      watchdog(limit_ns);
    join_none

    case (test_name)
      "workload": run_workload();
      "basic": run_plain(0, 100, 1'b0);
      "single": run_plain(0, 100, 1'b0);
      "saturate": run_saturate();
      "errors": begin
        run_plain(20, 75, 1'b1);
        check_test_mode_reset();
      end
      "late": run_late();
      "missing": run_missing();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "power_up": run_power_up();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      note($sformatf("test %s done", test_name));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
