// ============================================================================
// mdet_tb.sv : self-checking top-level testbench of mdet and mdet3
// ============================================================================
// One bench for both levels: with MDET3 defined it takes the three-lane
// derivative mdet3 and its six scan chains, else mdet with four. The lane
// count is read from the PARAMS register.

`ifdef MDET3
`define MDET_TOP    mdet3
`define MDET_CHAINS 6
`else
`define MDET_TOP    mdet
`define MDET_CHAINS 4
`endif

module mdet_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] ID_VALUE      = 32'h4D44_4554;
  localparam logic [31:0] CFG_DEFAULT   = 32'h0000_1F08;
  localparam logic [31:0] CFG_ALTERNATE = 32'h0000_0B15;
  localparam logic [31:0] CFG_BITS      = 32'h0000_1FFF;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_LLR_CFG    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_VECTORS    = 12'h00C;
  localparam logic [11:0] ADDR_BATCHES    = 12'h010;
  localparam logic [11:0] ADDR_MOD_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_PARAMS     = 12'h018;

  localparam int     CORE_RESET_CYCLES   = 4;
  localparam int     FABRIC_RESET_CYCLES = 4;
  localparam real    HCLK_PERIOD         = 2.5;
  localparam int     CORE_COPY_CYCLES    = 60;
  localparam longint LANE_PERIOD_CYCLES  = 96;
  localparam int     MAX_ERRORS          = 40;
  localparam longint STALL_LIMIT         = 6000;
  localparam longint STEP_LIMIT          = 80000;
  localparam longint SIZES_STEP_LIMIT    = 500000;

  // Both batch slots are empty after a core reset, so a header offered while
  // one batch is in flight must not wait for it to finish (about 200 cycles).
  localparam int     SLOT_WAIT_LIMIT     = 24;

  // The sizes run measures each stretch of equal batches over a window of
  // SIZES_WINDOW gaps between batches, after SIZES_WARM gaps of warm-up.
  localparam int     SIZES_WARM          = 24;
  localparam int     SIZES_WINDOW        = 200;
  localparam int     SIZES_BATCHES       = SIZES_WARM + SIZES_WINDOW + 1;

  // the snapshot age limit of 24 hclk cycles, plus one for the edge at which the bench samples
  localparam int     SNAPSHOT_AGE        = 25;

  // no bound is specified for these: two exchanges with margin, and a few wait states
  localparam int     SYNC_TIMEOUT        = 64;
  localparam int     MAX_RESET_WAITS     = 4;

  localparam int  CASE_LINES   = 2048;
  localparam int  CASE_OUTPUTS = 1024;

  localparam int  KIND_HEADER  = 0;
  localparam int  KIND_R       = 1;
  localparam int  KIND_VECTOR  = 2;
  localparam int  KIND_DROPPED = 3;
  localparam int  KIND_GAP     = 8;
  localparam int  KIND_RESET   = 9;
  localparam int  KIND_UNUSED  = 14;
  localparam int  KIND_END     = 15;

  localparam int  OP_LINE  = 0;
  localparam int  OP_GAP   = 1;
  localparam int  OP_PHASE = 2;
  localparam int  OP_RESET = 3;
  localparam int  OP_CUT   = 4;
  localparam int  OP_DRAIN = 5;
  localparam int  OP_SLOT  = 6;

  // A core reset cut into a batch: the next beat is taken a given number of
  // cycles (the lag, argument / 4) before the core enters reset, or offered
  // in every cycle of the reset, or no beat is offered (between batches).
  // The held forms drive out_ready low from the cut until the reset ends,
  // and wait for an output beat to be held while any vector is in flight.
  localparam int  CUT_TAKEN     = 0;
  localparam int  CUT_HELD      = 1;
  localparam int  CUT_IDLE      = 2;
  localparam int  CUT_IDLE_HELD = 3;
  localparam int  CUT_NONE      = -1;

  localparam int  FRAME_HEADER = 0;
  localparam int  FRAME_R      = 1;
  localparam int  FRAME_VECTOR = 2;
  localparam int  FRAME_DROP   = 3;
  localparam int  FRAME_ERROR  = 4;

  localparam int  COUNT_VECTORS    = 0;
  localparam int  COUNT_BATCHES    = 1;
  localparam int  COUNT_MOD_ERRORS = 2;
  localparam int  COUNT_FRAMING    = 3;

  localparam int  USE_DEFAULT   = 1;
  localparam int  USE_ALTERNATE = 2;
  localparam int  USE_OTHER     = 4;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    int op;
    int arg;
    int segment;
    int batch;
  } step_t;

  typedef struct {
    int     line;
    int     output_index;
    int     serial;
    real    accept_time;
    longint accept_step;
  } expect_t;

  typedef struct {
    int     which;
    real    time_ns;
    longint value;
  } sample_t;

  typedef struct {
    real time_ns;
    int  mask;
  } config_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    bit          error_expected;
    bit          after_reset;
    longint      address_edge;
    real         address_time;
  } data_phase_t;

  typedef struct {
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          foreign_waits;
  } request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          cancelled;
  } result_t;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic [127:0] in_data;
  logic         in_valid;
  wire          in_ready;
  wire  [159:0] out_data;
  wire          out_valid;
  logic         out_ready;

  logic         hclk;
  logic         hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  logic         scan_en;
  logic         test_mode;
  logic [`MDET_CHAINS-1:0] scan_in;
  wire  [`MDET_CHAINS-1:0] scan_out;

  // another slave's data phase can hold the bus
  logic         foreign_active;
  logic         foreign_ready;

  assign ahb_hready = foreign_active ? foreign_ready : ahb_hreadyout;

  `MDET_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // run
  string       test_name;
  real         clk_period;
  real         hclk_offset;
  int unsigned random_state;
  int          error_count;
  bit          run_finished;

  // case files
  logic [131:0] case_line [0:CASE_LINES-1];
  logic [159:0] case_expected [0:CASE_OUTPUTS-1];
  logic [159:0] case_alternate [0:CASE_OUTPUTS-1];
  int           output_of_line [0:CASE_LINES-1];
  int           case_line_count;
  int           case_output_count;
  bit           case_has_alternate;
  int           batch_first_line [$];
  int           batch_size [$];

  // source and sink
  step_t        schedule [$];
  expect_t      pending [$];
  longint       clock_step;
  bit           stream_armed;
  bit           source_enabled;
  int           schedule_index;
  int           presented_index;
  int           gap_left;
  bit           source_done;
  bit           source_repeat;
  int           source_idle_percent;
  int           sink_high_percent;
  bit           sink_force_low;
  bit           in_fire_previous;
  bit           out_stall_previous;
  logic [159:0] out_data_previous;

  // core reset sequence
  bit           core_reset_request;
  int           core_reset_length;
  int           core_reset_minimum;
  bit           core_reset_active;
  int           core_reset_delay;
  longint       reset_fall_step;
  longint       reset_enter_step;
  longint       reset_leave_step;
  longint       release_step;
  int           core_release_count;
  bit           reset_hook_enabled;
  bit           reset_hook_waiting;
  bit           reset_hook_go;

  // resets cut into a batch
  int           cut_mode;
  int           cut_position;
  int           cut_line;
  int           cut_index;
  int           cut_lag;
  int           cut_countdown;
  longint       cut_take_step;
  bit           cut_offered;
  bit           slot_check;
  longint       slot_offer_step;
  int           slot_headers;
  bit           ready_seen;
  int           cuts_planned;
  int           taken_planned;
  int           held_planned;
  int           output_planned;
  int           cuts;
  int           cuts_taken;
  int           cuts_held;
  int           cuts_output_held;
  int           release_headers;
  int           release_sinks;

  // statistics
  int           vectors_accepted;
  int           vectors_lost;
  int           outputs_checked;
  int           last_output_serial;
  int           outstanding_peak;
  longint       last_progress_step;
  longint       output_step [$];
  real          output_time [$];
  longint       segment_last_accept [0:6][0:SIZES_BATCHES-1];
  longint       step_limit;
  int           header_phase_seen;

  // bench framing and core counters
  int           framer_state;
  int           framer_left;
  int           framer_count;
  sample_t      counter_history [$];
  longint       counter_value [0:3];

  // configuration the core may use
  config_t      config_history [$];
  int           config_mask;
  int           switch_value;
  int           switch_previous;
  longint       switch_accept_step;
  int           switch_event;
  int           event_target [$];
  real          event_time [$];

  // register model and AHB monitor
  logic [31:0]  register_llr_cfg;
  bit           params_known;
  logic [31:0]  params_value;
  int           lanes;
  int           buffer_entries;
  bit           fabric_armed;
  longint       fabric_edge;
  int           fabric_low_count;
  int           fabric_rise_count;
  longint       fabric_release_edge;
  real          fabric_release_time;
  real          fabric_fall_time;
  bit           fabric_reset_seen;
  longint       cfg_write_edge;
  bit           synced_state;
  real          synced_time;
  real          config_event_time;
  real          synced_settle_time;
  data_phase_t  data_phase;
  bit           data_phase_active;
  bit           error_first_cycle;
  int           data_phase_waits;

  // AHB master
  request_t     requests [$];
  result_t      results [$];
  result_t      reset_access;
  bit           ahb_busy;
  bit           cancel_after_error;
  bit           background_run;
  bit           background_active;
  int           background_gap;

  // ==========================================================================
  // Run control
  // ==========================================================================

  // pseudo-random numbers independent of the simulator's generator
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random_next() % span);
  endfunction

  function automatic void finish_run();
    if (run_finished)
      return;
    run_finished = 1;
    $display("SUMMARY test %s: %0d errors, %0d clk cycles, %0d vectors accepted, %0d outputs checked, %0d lost in core resets",
             test_name, error_count, clock_step, vectors_accepted, outputs_checked, vectors_lost);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, clock_step, message);
    if (error_count >= MAX_ERRORS) begin
      $display("error limit reached");
      finish_run();
    end
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic int line_kind(int index);
    return int'(case_line[index][131:128]);
  endfunction

  task automatic load_case(input string name, input bit with_alternate);
    int           outputs;
    logic [159:0] sentinel;
    sentinel = {160{1'b1}};
    for (int i = 0; i < CASE_LINES; i++)
      case_line[i] = {4'(KIND_UNUSED), 128'h0};
    for (int i = 0; i < CASE_OUTPUTS; i++) begin
      case_expected[i]  = sentinel;
      case_alternate[i] = sentinel;
    end
    $readmemh($sformatf("tests/cases/%s.in.hex", name), case_line);
    $readmemh($sformatf("tests/cases/%s.exp.hex", name), case_expected);
    if (with_alternate)
      $readmemh($sformatf("tests/cases/%s.alt.hex", name), case_alternate);
    case_has_alternate = with_alternate;

    // lines, outputs and batches
    case_line_count = -1;
    outputs = 0;
    batch_first_line.delete();
    batch_size.delete();
    for (int i = 0; i < CASE_LINES; i++) begin
      output_of_line[i] = outputs;
      if (line_kind(i) == KIND_UNUSED || $isunknown(case_line[i])) begin
        report_error($sformatf("case %s: line %0d is missing or of no known kind", name, i));
        break;
      end
      if (line_kind(i) == KIND_END) begin
        case_line_count = i + 1;
        break;
      end
      if (line_kind(i) == KIND_HEADER) begin
        batch_first_line.push_back(i);
        batch_size.push_back(int'(case_line[i][3:0]));
      end
      if (line_kind(i) == KIND_VECTOR)
        outputs++;
    end
    case_output_count = outputs;
    if (case_line_count < 0)
      report_error($sformatf("case %s: no end line", name));
    for (int i = 0; i < outputs; i++) begin
      if (case_expected[i] === sentinel || $isunknown(case_expected[i]))
        report_error($sformatf("case %s: expected output %0d missing", name, i));
      if (with_alternate && (case_alternate[i] === sentinel || $isunknown(case_alternate[i])))
        report_error($sformatf("case %s: alternate output %0d missing", name, i));
    end
    if (outputs < CASE_OUTPUTS && case_expected[outputs] !== sentinel)
      report_error($sformatf("case %s: more expected outputs than vector beats", name));
    $display("case %s: %0d lines, %0d outputs, %0d batches", name, case_line_count, outputs,
             batch_first_line.size());
  endtask

  // ==========================================================================
  // Source schedule
  // ==========================================================================

  function automatic void schedule_add(int op, int arg, int segment, int batch);
    step_t entry;
    entry.op      = op;
    entry.arg     = arg;
    entry.segment = segment;
    entry.batch   = batch;
    schedule.push_back(entry);
  endfunction

  // every line of the case, with its gaps and resets
  function automatic void schedule_add_case(int passes);
    for (int pass = 0; pass < passes; pass++) begin
      for (int i = 0; i < case_line_count - 1; i++) begin
        case (line_kind(i))
          KIND_GAP:   schedule_add(OP_GAP, int'(case_line[i][31:0]), 0, 0);
          KIND_RESET: schedule_add(OP_RESET, 0, 0, 0);
          default:    schedule_add(OP_LINE, i, 0, 0);
        endcase
      end
    end
  endfunction

  function automatic void schedule_add_batch(int batch_index, int segment, int batch);
    int first;
    int last;
    first = batch_first_line[batch_index];
    last  = (batch_index + 1 < batch_first_line.size()) ? batch_first_line[batch_index + 1]
                                                        : case_line_count - 1;
    for (int i = first; i < last; i++)
      schedule_add(OP_LINE, i, segment, batch);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic clock_core();
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + clk_period / 2.0;
      #(edge_time - $realtime);
      clk = !clk;
    end
  endtask

  task automatic clock_fabric();
    real edge_time;
    edge_time = hclk_offset;
    forever begin
      #(edge_time - $realtime);
      hclk = !hclk;
      edge_time = edge_time + HCLK_PERIOD / 2.0;
    end
  endtask

  // ==========================================================================
  // Counters as the core holds them
  // ==========================================================================

  function automatic void counter_set(int which, longint value, real time_ns);
    sample_t sample;
    counter_value[which] = value;
    sample.which   = which;
    sample.time_ns = time_ns;
    sample.value   = value;
    counter_history.push_back(sample);
  endfunction

  // value held at some instant of [from_ns, to_ns]
  function automatic bit counter_seen(int which, longint value, real from_ns, real to_ns);
    for (int i = counter_history.size() - 1; i >= 0; i--) begin
      if (counter_history[i].which != which || counter_history[i].time_ns > to_ns)
        continue;
      if (counter_history[i].value == value)
        return 1;
      if (counter_history[i].time_ns <= from_ns)
        return 0;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Configuration the core may use
  // ==========================================================================

  function automatic int config_code(logic [31:0] value);
    if (value == CFG_DEFAULT)
      return USE_DEFAULT;
    if (value == CFG_ALTERNATE)
      return USE_ALTERNATE;
    return USE_OTHER;
  endfunction

  function automatic void config_set(int mask);
    config_t entry;
    if (mask == config_mask)
      return;
    config_mask   = mask;
    entry.time_ns = $realtime;
    entry.mask    = mask;
    config_history.push_back(entry);
  endfunction

  // a write or reset that may move the core to another configuration
  function automatic void config_widen(int mask);
    event_target.push_back(mask);
    event_time.push_back($realtime);
    config_event_time = $realtime;
    synced_state      = 0;
    config_set(config_mask | mask);
  endfunction

  // configurations held by the core at some instant of [from_ns, to_ns]
  function automatic int config_allowed(real from_ns, real to_ns);
    int mask;
    mask = 0;
    for (int i = config_history.size() - 1; i >= 0; i--) begin
      if (config_history[i].time_ns > to_ns)
        continue;
      mask = mask | config_history[i].mask;
      if (config_history[i].time_ns <= from_ns)
        break;
    end
    return mask;
  endfunction

  // ==========================================================================
  // Bench framing, interface specification section 7
  // ==========================================================================

  function automatic int framer_take(logic [127:0] beat, real time_ns);
    int count;
    int modulation;
    case (framer_state)
      FRAME_ERROR:
        return KIND_DROPPED;
      FRAME_DROP: begin
        framer_left--;
        if (framer_left == 0)
          framer_state = FRAME_HEADER;
        return KIND_DROPPED;
      end
      FRAME_R: begin
        framer_left--;
        if (framer_left == 0) begin
          framer_state = FRAME_VECTOR;
          framer_left  = framer_count;
        end
        return KIND_R;
      end
      FRAME_VECTOR: begin
        framer_left--;
        if (framer_left == 0)
          framer_state = FRAME_HEADER;
        return KIND_VECTOR;
      end
      default: begin
        count      = int'(beat[3:0]);
        modulation = int'(beat[5:4]);
        if (count == 0 || count > 12) begin
          framer_state = FRAME_ERROR;
          counter_set(COUNT_FRAMING, 1, time_ns);
          return KIND_DROPPED;
        end
        if (modulation == 3) begin
          framer_state = FRAME_DROP;
          framer_left  = 5 + count;
          counter_set(COUNT_MOD_ERRORS, counter_value[COUNT_MOD_ERRORS] + 1, time_ns);
          return KIND_DROPPED;
        end
        framer_state = FRAME_R;
        framer_left  = 5;
        framer_count = count;
        counter_set(COUNT_BATCHES, counter_value[COUNT_BATCHES] + 1, time_ns);
        return KIND_HEADER;
      end
    endcase
  endfunction

  // ==========================================================================
  // Stream agent on clk
  // ==========================================================================

  // a core reset ends the batch: restart at the next header
  function automatic void restart_source();
    int from;
    from            = in_valid ? presented_index : schedule_index;
    in_valid        = 0;
    gap_left        = 0;
    presented_index = -1;
    for (int i = from; i < schedule.size(); i++) begin
      if (schedule[i].op == OP_LINE && line_kind(schedule[i].arg) == KIND_HEADER) begin
        schedule_index = i;
        return;
      end
    end
    schedule_index = schedule.size();
  endfunction

  function automatic void enter_core_reset();
    vectors_lost += pending.size();
    pending.delete();
    framer_state       = FRAME_HEADER;
    in_fire_previous   = 0;
    out_stall_previous = 0;
    for (int which = 0; which < 4; which++)
      counter_set(which, 0, $realtime);
    restart_source();
  endfunction

  // where a core reset cut the batch
  function automatic void report_cut();
    string beat;
    string form;
    if (cut_position == 0)
      beat = "the header";
    else if (cut_position <= 5)
      beat = $sformatf("R beat %0d", cut_position - 1);
    else if (cut_position <= 17)
      beat = $sformatf("vector %0d", cut_position - 6);
    else
      beat = "the end of the batch";
    case (cut_mode)
      CUT_TAKEN: form = $sformatf("taken %0d cycles before the core entered reset", cut_lag + 1);
      CUT_HELD:  form = "offered through the reset";
      default:   form = "no beat offered";
    endcase
    if (out_stall_previous) begin
      form = {form, ", an output held by out_ready"};
      cuts_output_held++;
    end
    $display("core reset %0d in cycle %0d: cut at %s, %s", cuts, clock_step, beat, form);
  endfunction

  // present the next beat of the schedule, if any
  function automatic void source_fetch();
    step_t entry;
    if (!source_enabled || reset_hook_waiting || core_reset_active || core_reset_request || cut_countdown > 0)
      return;
    forever begin
      if (gap_left > 0) begin
        gap_left--;
        return;
      end
      if (schedule_index >= schedule.size() && source_repeat)
        schedule_add_case(1);
      if (schedule_index >= schedule.size()) begin
        source_done = 1;
        return;
      end
      source_done = 0;
      entry = schedule[schedule_index];
      case (entry.op)
        OP_GAP: begin
          gap_left = entry.arg;
          schedule_index++;
        end
        OP_PHASE: begin
          if (int'((clock_step - release_step) % 12) != entry.arg)
            return;
          header_phase_seen = header_phase_seen | (1 << entry.arg);
          schedule_index++;
        end
        OP_RESET: begin
          if (pending.size() != 0)
            return;
          if (reset_hook_enabled && !reset_hook_go) begin
            reset_hook_waiting = 1;
            return;
          end
          reset_hook_go      = 0;
          schedule_index++;
          core_reset_length  = core_reset_minimum;
          core_reset_request = 1;
          return;
        end
        OP_DRAIN: begin
          if (pending.size() != 0)
            return;
          schedule_index++;
        end
        OP_SLOT: begin
          slot_check = 1;
          schedule_index++;
        end
        OP_CUT: begin
          if (entry.arg % 4 == CUT_HELD || entry.arg % 4 == CUT_IDLE_HELD) begin
            sink_force_low = 1;
            if (pending.size() != 0 && !out_stall_previous)
              return;
          end

          // the beat after the cut must be one that the block would take now
          if (entry.arg % 4 == CUT_TAKEN && !ready_seen)
            return;
          cut_mode      = entry.arg % 4;
          cut_lag       = entry.arg / 4;
          cut_position  = entry.segment;
          cut_offered   = 0;
          cut_take_step = -1;
          schedule_index++;
          cut_index = schedule_index;
          if (cut_mode == CUT_TAKEN || cut_mode == CUT_HELD)
            cut_line = schedule[schedule_index].arg;
          cuts++;
          core_reset_length = core_reset_minimum;

          // rst_n falls in the next cycle and the core enters reset two cycles later
          if (cut_mode == CUT_TAKEN && cut_lag >= 2) begin
            in_valid        = 1;
            in_data         = case_line[cut_line][127:0];
            presented_index = schedule_index;
            cut_offered     = 1;
            schedule_index++;
            cut_countdown   = cut_lag - 2;
          end
          if (cut_countdown == 0)
            core_reset_request = 1;
          return;
        end
        default: begin
          if (source_idle_percent > 0 && clock_step != release_step && random_range(0, 99) < source_idle_percent)
            return;
          if (slot_check && line_kind(entry.arg) == KIND_HEADER)
            slot_offer_step = clock_step;
          in_valid        = 1;
          in_data         = case_line[entry.arg][127:0];
          presented_index = schedule_index;
          schedule_index++;
          return;
        end
      endcase
    end
  endfunction

  function automatic void accept_beat();
    step_t   entry;
    expect_t item;
    int      kind;
    int      framed;
    real     edge_time;
    edge_time = $realtime + clk_period / 2.0;
    entry  = schedule[presented_index];
    kind   = line_kind(entry.arg);
    framed = framer_take(in_data, edge_time);
    if (cut_mode == CUT_TAKEN && presented_index == cut_index)
      cut_take_step = clock_step;
    if (slot_check && kind == KIND_HEADER) begin
      if (clock_step - slot_offer_step > SLOT_WAIT_LIMIT)
        report_error($sformatf("a header waited %0d cycles with one batch in flight after a core reset",
                               clock_step - slot_offer_step));
      else
        slot_headers++;
      slot_check = 0;
    end
    if (framed != kind)
      report_error($sformatf("case line %0d has kind %0d, but the framing rules make it %0d",
                             entry.arg, kind, framed));
    if (kind != KIND_VECTOR)
      return;
    item.line         = entry.arg;
    item.output_index = output_of_line[entry.arg];
    item.serial       = vectors_accepted;
    item.accept_time  = edge_time;
    item.accept_step  = clock_step;
    pending.push_back(item);
    vectors_accepted++;
    if (entry.segment > 0 && entry.batch < SIZES_BATCHES)
      segment_last_accept[entry.segment][entry.batch] = clock_step;
  endfunction

  function automatic void take_output(logic [159:0] data);
    expect_t      item;
    logic [159:0] expected;
    logic [159:0] alternate;
    int           allowed;
    bit           is_expected;
    bit           is_alternate;
    int           used;
    int           cause;
    if (pending.size() == 0) begin
      report_error($sformatf("output beat %h with no accepted vector outstanding", data));
      return;
    end
    item = pending.pop_front();
    expected     = case_expected[item.output_index];
    alternate    = case_alternate[item.output_index];
    allowed      = config_allowed(item.accept_time, $realtime);
    is_expected  = (data === expected);
    is_alternate = case_has_alternate && (data === alternate);
    outputs_checked++;
    last_output_serial = item.serial;
    output_step.push_back(clock_step);
    output_time.push_back($realtime);
    counter_set(COUNT_VECTORS, counter_value[COUNT_VECTORS] + 1, $realtime + clk_period / 2.0);

    if (!((is_expected && (allowed & USE_DEFAULT) != 0) ||
          (is_alternate && (allowed & USE_ALTERNATE) != 0))) begin
      report_error($sformatf("output %0d (case line %0d, accepted in cycle %0d) is %h, expected %h%s; configurations allowed %0d, equal to default %0d, to alternate %0d",
                             item.serial, item.line, item.accept_step, data, expected,
                             case_has_alternate ? $sformatf(" or alternate %h", alternate) : "",
                             allowed, is_expected, is_alternate));
      return;
    end

    // each switch needs its own later write or reset towards it; vectors that finish together
    // may straddle a switch out of output order, and they were accepted within one lane period
    if (is_expected != is_alternate) begin
      used = is_expected ? USE_DEFAULT : USE_ALTERNATE;
      if (switch_value != 0 && used == switch_previous && switch_accept_step >= 0 &&
          item.accept_step >= switch_accept_step - LANE_PERIOD_CYCLES &&
          item.accept_step <= switch_accept_step + LANE_PERIOD_CYCLES)
        return;
      if (switch_value != 0 && used != switch_value) begin
        cause = -1;
        for (int i = switch_event + 1; i < event_target.size() && cause < 0; i++)
          if (event_target[i] == used && event_time[i] < $realtime)
            cause = i;
        if (cause < 0)
          report_error($sformatf("output %0d (case line %0d) switched to configuration %0d with no write or reset towards it since the last switch",
                                 item.serial, item.line, used));
        else
          switch_event = cause;
        switch_previous    = switch_value;
        switch_accept_step = item.accept_step;
      end
      switch_value = used;
    end
  endfunction

  task automatic stream_agent();
    logic         raw_in_ready;
    logic         raw_out_valid;
    bit           sample_in_ready;
    bit           sample_out_valid;
    logic [159:0] sample_out_data;
    bit           in_window;
    bit           in_fire;
    bit           out_fire;
    bit           bench_holds;
    logic         rst_n_before;
    forever begin
      @(negedge clk);
      clock_step++;
      raw_in_ready  = in_ready;
      raw_out_valid = out_valid;
      rst_n_before  = rst_n;

      // core reset sequence, two cycles behind rst_n except in test mode
      if (core_reset_request && !core_reset_active) begin
        core_reset_request = 0;
        core_reset_active  = 1;
        core_reset_delay   = test_mode ? 0 : 2;
        rst_n              = 0;
        reset_fall_step    = clock_step;
        reset_enter_step   = clock_step + core_reset_delay;
        reset_leave_step   = -1;
        config_event_time  = $realtime;
        synced_state       = 0;
        synced_settle_time = 1.0e12;
      end else if (core_reset_active && rst_n == 0 && clock_step - reset_fall_step >= longint'(core_reset_length)) begin
        rst_n            = 1;
        reset_leave_step = clock_step + core_reset_delay;
      end

      // In test mode rst_n reaches in_ready and out_valid within this cycle,
      // so they are sampled again after the change; in functional mode they
      // must not follow it.
      if (rst_n !== rst_n_before) begin
        #0.001;
        if (!test_mode && (in_ready !== raw_in_ready || out_valid !== raw_out_valid))
          report_error("in_ready or out_valid changed with rst_n in functional mode");
        raw_in_ready  = in_ready;
        raw_out_valid = out_valid;
      end
      sample_in_ready  = (raw_in_ready === 1'b1);
      sample_out_valid = (raw_out_valid === 1'b1);
      sample_out_data  = out_data;
      if (in_fire_previous)
        in_valid = 0;

      if (core_reset_active && clock_step == reset_enter_step) begin
        if (cut_mode == CUT_TAKEN) begin
          if (cut_take_step == clock_step - 1 - cut_lag)
            cuts_taken++;
          else
            report_error($sformatf("beat %0d of the batch was not taken %0d cycles before the core entered reset",
                                   cut_position, cut_lag + 1));
        end
        if (cut_mode != CUT_NONE)
          report_cut();
        enter_core_reset();
        stream_armed = 1;
      end
      in_window = core_reset_active && clock_step >= reset_enter_step &&
                  (reset_leave_step < 0 || clock_step < reset_leave_step);

      // stream ports in reset
      if (in_window) begin
        if (raw_in_ready !== 1'b0)
          report_error($sformatf("in_ready is %b in cycle %0d of the core reset, %0d cycles after rst_n fell",
                                 raw_in_ready, clock_step - reset_enter_step + 1, clock_step - reset_fall_step));
        if (raw_out_valid !== 1'b0)
          report_error($sformatf("out_valid is %b in cycle %0d of the core reset, %0d cycles after rst_n fell",
                                 raw_out_valid, clock_step - reset_enter_step + 1, clock_step - reset_fall_step));
        sample_in_ready  = 0;
        sample_out_valid = 0;
      end
      if (core_reset_active && clock_step == reset_leave_step) begin
        if (raw_in_ready !== 1'b1)
          report_error($sformatf("in_ready is %b in the first cycle after the core leaves reset", raw_in_ready));
        core_reset_active  = 0;
        release_step       = clock_step;
        synced_settle_time = $realtime + CORE_COPY_CYCLES * clk_period + SYNC_TIMEOUT * HCLK_PERIOD;
        core_release_count++;
        last_progress_step = clock_step;
        config_set(config_code(register_llr_cfg));
      end

      if (!stream_armed) begin
        in_valid  = 0;
        out_ready = 0;
        continue;
      end

      // control outputs known after reset
      if (!in_window && ($isunknown(raw_in_ready) || $isunknown(raw_out_valid)))
        report_error($sformatf("control output unknown: in_ready %b out_valid %b", raw_in_ready, raw_out_valid));

      // output beat held while out_ready is low
      if (out_stall_previous && !in_window) begin
        if (!sample_out_valid)
          report_error("out_valid fell while out_ready was low");
        else if (sample_out_data !== out_data_previous)
          report_error($sformatf("out_data changed from %h to %h while out_ready was low",
                                 out_data_previous, sample_out_data));
      end

      // beat of a cut batch
      if (cut_countdown > 0) begin
        cut_countdown--;
        if (cut_countdown == 0)
          core_reset_request = 1;
      end
      if (cut_mode == CUT_TAKEN && core_reset_active && !cut_offered && clock_step == reset_enter_step - 1 - cut_lag) begin
        in_valid        = 1;
        in_data         = case_line[cut_line][127:0];
        presented_index = schedule_index;
        cut_offered     = 1;
        schedule_index++;
      end
      if (cut_mode == CUT_HELD && in_window) begin
        in_valid        = 1;
        in_data         = case_line[cut_line][127:0];
        presented_index = -1;
        if (!cut_offered)
          cuts_held++;
        cut_offered = 1;
      end
      if (cut_mode != CUT_NONE && !core_reset_active && clock_step == release_step) begin
        if (cut_mode == CUT_HELD)
          in_valid = 0;
        sink_force_low = 0;
      end

      // source
      ready_seen = sample_in_ready;
      if (!in_valid && !in_window)
        source_fetch();
      if (in_valid && !in_window && !sample_in_ready && framer_state == FRAME_R)
        report_error("in_ready is low for an R beat, which is always accepted");

      // sink
      if (sink_force_low)
        out_ready = 0;
      else if (sink_high_percent >= 100)
        out_ready = 1;
      else
        out_ready = (random_range(0, 99) < sink_high_percent);

      // transfers at the next rising edge
      in_fire  = in_valid && sample_in_ready;
      out_fire = sample_out_valid && out_ready;
      if (in_fire) begin
        accept_beat();
        last_progress_step = clock_step;
      end
      if (out_fire) begin
        if ($isunknown(sample_out_data))
          report_error($sformatf("out_data %h has unknown bits", sample_out_data));
        take_output(sample_out_data);
        last_progress_step = clock_step;
      end
      if (cut_mode != CUT_NONE && !core_reset_active && clock_step == release_step) begin
        release_headers += in_fire;
        release_sinks   += (out_ready === 1'b1);
        cut_mode = CUT_NONE;
      end
      in_fire_previous   = in_fire;
      out_stall_previous = sample_out_valid && !out_ready;
      out_data_previous  = sample_out_data;

      // output buffer bound, interface specification section 8
      if (pending.size() > outstanding_peak)
        outstanding_peak = pending.size();
      if (params_known && pending.size() > buffer_entries + 1)
        report_error($sformatf("%0d vectors accepted and not delivered, with %0d output-buffer entries",
                               pending.size(), buffer_entries));

      // hang guard
      bench_holds = sink_force_low || reset_hook_waiting || core_reset_active ||
                    (pending.size() == 0 && (!source_enabled || source_done));
      if (bench_holds)
        last_progress_step = clock_step;
      if (clock_step - last_progress_step > STALL_LIMIT) begin
        report_error($sformatf("no stream transfer for %0d cycles, %0d outputs outstanding", STALL_LIMIT,
                               pending.size()));
        finish_run();
      end
      if (clock_step > step_limit) begin
        report_error($sformatf("run longer than %0d clk cycles", step_limit));
        finish_run();
      end

      // in_ready and out_valid must not follow this cycle's in_valid or out_ready
      #0.001;
      if (in_ready !== raw_in_ready || out_valid !== raw_out_valid)
        report_error("in_ready or out_valid changed with this cycle's in_valid or out_ready");
    end
  endtask

  // ==========================================================================
  // AHB monitor and register model on hclk
  // ==========================================================================

  function automatic string access_name(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic string response_name(bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  function automatic bit access_is_error(bit write, logic [11:0] addr, logic [2:0] size);
    if (size != 3'd2)
      return 1;
    if (addr[1:0] != 2'b00 || addr > ADDR_PARAMS)
      return 1;
    if (write && addr != ADDR_LLR_CFG)
      return 1;
    return 0;
  endfunction

  // a snapshot is at most SNAPSHOT_AGE hclk cycles old; after a fabric reset the register may hold
  // its reset value or, since the exchanged snapshot has no reset, the last one from before the reset
  function automatic void check_counter_read(string name, int which, longint value, real done_time);
    real from_ns;
    from_ns = done_time - SNAPSHOT_AGE * HCLK_PERIOD;
    if (from_ns < fabric_release_time) begin
      if (value == 0)
        return;
      from_ns = fabric_fall_time - SNAPSHOT_AGE * HCLK_PERIOD;
    end
    if (counter_seen(which, value, from_ns, done_time))
      return;
    report_error($sformatf("%s reads %0d; the core holds %0d and held no such value in the last %0d hclk cycles",
                           name, value, counter_value[which], SNAPSHOT_AGE));
  endfunction

  function automatic void check_status(logic [31:0] data, data_phase_t access, real done_time);
    bit synced;
    if (data[31:2] != 0)
      report_error($sformatf("STATUS reads %h, bits 31:2 must be 0", data));
    check_counter_read("STATUS.FRAMING", COUNT_FRAMING, longint'(data[0]), done_time);
    synced = data[1];
    if (synced && access.address_edge <= cfg_write_edge + 1) begin
      report_error("STATUS.CFG_SYNCED is 1 in the access right after a write of LLR_CFG");
      return;
    end
    if (synced && (access.after_reset || access.address_edge <= fabric_release_edge + 1)) begin
      report_error("STATUS.CFG_SYNCED is 1 before any exchange can follow the fabric reset");
      return;
    end
    if (!synced && synced_state && access.address_time > synced_time)
      report_error("STATUS.CFG_SYNCED fell to 0 with no write of LLR_CFG and no reset");
    if (synced && access.address_time > config_event_time) begin
      if (access.address_time > synced_settle_time) begin
        synced_state = 1;
        synced_time  = access.address_time;
      end
      config_set(config_code(register_llr_cfg));
    end
  endfunction

  function automatic void check_read(data_phase_t access, logic [31:0] data, real done_time);
    if ($isunknown(data)) begin
      report_error($sformatf("read of 0x%03h returns unknown bits %h", access.addr, data));
      return;
    end
    case (access.addr)
      ADDR_ID:
        if (data != ID_VALUE)
          report_error($sformatf("ID reads %h, not %h", data, ID_VALUE));
      ADDR_LLR_CFG:
        if (data != register_llr_cfg)
          report_error($sformatf("LLR_CFG reads %h; the last write or reset left %h", data, register_llr_cfg));
      ADDR_STATUS:
        check_status(data, access, done_time);
      ADDR_VECTORS:
        check_counter_read("VECTORS", COUNT_VECTORS, longint'(data), done_time);
      ADDR_BATCHES:
        check_counter_read("BATCHES", COUNT_BATCHES, longint'(data), done_time);
      ADDR_MOD_ERRORS: begin
        if (data[31:16] != 0)
          report_error($sformatf("MOD_ERRORS reads %h, bits 31:16 must be 0", data));
        check_counter_read("MOD_ERRORS", COUNT_MOD_ERRORS, longint'(data[15:0]), done_time);
      end
      ADDR_PARAMS: begin
        if (!params_known) begin
          params_known   = 1;
          params_value   = data;
          lanes          = int'(data[2:0]);
          buffer_entries = int'(data[7:4]);
          $display("PARAMS %h: %0d lanes, %0d output-buffer entries", data, lanes, buffer_entries);
          if (lanes < 2 || lanes > 4)
            report_error($sformatf("PARAMS.LANES is %0d, outside 2 to 4", lanes));
          if (buffer_entries != 2 * lanes + 2)
            report_error($sformatf("PARAMS gives %0d output-buffer entries for %0d lanes, not 2 * LANES + 2",
                                   buffer_entries, lanes));
          if (data[3] != 0 || data[31:8] != 0)
            report_error($sformatf("PARAMS reads %h, unused bits must be 0", data));
        end else if (data != params_value) begin
          report_error($sformatf("PARAMS changed from %h to %h", params_value, data));
        end
      end
      default:
        report_error($sformatf("read of 0x%03h completed with OKAY", access.addr));
    endcase
  endfunction

  task automatic ahb_monitor();
    bit  complete;
    real done_time;
    forever begin
      @(negedge hclk);
      #0.1;
      fabric_edge++;
      done_time = $realtime + HCLK_PERIOD / 2.0 - 0.1;

      // fabric reset: the block is in reset from the third cycle with hresetn low
      if (!hresetn) begin
        if (fabric_low_count == 0) begin
          register_llr_cfg  = CFG_DEFAULT;
          fabric_fall_time  = done_time;
          fabric_reset_seen = fabric_armed;
          config_widen(USE_DEFAULT);
        end
        fabric_armed      = 1;
        fabric_low_count++;
        fabric_rise_count = 0;
        data_phase_active = 0;
        error_first_cycle = 0;
        if ((fabric_reset_seen || fabric_low_count >= 3) && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          report_error($sformatf("hreadyout %b hresp %b during fabric reset", ahb_hreadyout, ahb_hresp));
        continue;
      end
      fabric_low_count = 0;
      if (!fabric_armed)
        continue;
      if (fabric_rise_count < 1000)
        fabric_rise_count++;
      // in test mode hresetn reaches the flops directly, with no two-cycle tail
      if (fabric_rise_count == (test_mode ? 1 : 2)) begin
        fabric_release_edge = fabric_edge;
        fabric_release_time = done_time;
      end
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
        report_error($sformatf("hreadyout %b hresp %b unknown", ahb_hreadyout, ahb_hresp));

      // data phase of this cycle
      complete = 0;
      if (data_phase_active) begin
        if (ahb_hresp === 1'b1) begin
          if (!data_phase.error_expected)
            report_error($sformatf("ERROR response to a legal %s of 0x%03h", access_name(data_phase.write),
                                   data_phase.addr));
          if (!error_first_cycle) begin
            if (ahb_hreadyout !== 1'b0)
              report_error("ERROR response with hreadyout high in its first cycle");
            if (data_phase.after_reset && data_phase_waits == 0)
              report_error($sformatf("illegal %s of 0x%03h in the two cycles after hresetn rises got no wait state",
                                     access_name(data_phase.write), data_phase.addr));
            error_first_cycle = 1;
            complete = (ahb_hreadyout === 1'b1);
          end else begin
            if (ahb_hreadyout !== 1'b1)
              report_error("ERROR response longer than two cycles");
            complete = (ahb_hreadyout === 1'b1);
          end
        end else begin
          if (error_first_cycle)
            report_error("ERROR response dropped in its second cycle");
          if (ahb_hreadyout !== 1'b1) begin
            data_phase_waits++;
            if (!data_phase.after_reset)
              report_error($sformatf("wait state on a %s of 0x%03h", access_name(data_phase.write),
                                     data_phase.addr));
            else if (data_phase_waits > MAX_RESET_WAITS)
              report_error($sformatf("more than %0d wait states after the fabric reset", MAX_RESET_WAITS));
          end else begin
            complete = 1;
            if (data_phase.error_expected)
              report_error($sformatf("OKAY response to an illegal %s of 0x%03h, size %0d",
                                     access_name(data_phase.write), data_phase.addr, data_phase.size));
            else if (data_phase.after_reset && data_phase_waits == 0)
              report_error("access in the two cycles after hresetn rises got no wait state");
            if (!data_phase.error_expected && data_phase.write && data_phase.addr == ADDR_LLR_CFG) begin
              register_llr_cfg = ahb_hwdata & CFG_BITS;
              cfg_write_edge   = fabric_edge;
              config_widen(config_code(register_llr_cfg));
            end
            if (!data_phase.error_expected && !data_phase.write)
              check_read(data_phase, ahb_hrdata, done_time);
          end
        end
        if (complete) begin
          data_phase_active = 0;
          error_first_cycle = 0;
        end
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        report_error($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout,
                               ahb_hresp));
      end

      // address phase at the next rising edge
      if (ahb_hready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1) begin
        data_phase.write          = ahb_hwrite;
        data_phase.addr           = ahb_haddr;
        data_phase.size           = ahb_hsize;
        data_phase.error_expected = access_is_error(ahb_hwrite, ahb_haddr, ahb_hsize);
        data_phase.after_reset    = !test_mode && fabric_rise_count <= 2;
        data_phase.address_edge   = fabric_edge;
        data_phase.address_time   = done_time;
        data_phase_active         = 1;
        data_phase_waits          = 0;
        error_first_cycle         = 0;
      end
    end
  endtask

  // ==========================================================================
  // AHB master on hclk
  // ==========================================================================

  task automatic ahb_acquire();
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1;
  endtask

  function automatic void ahb_release();
    ahb_busy = 0;
  endfunction

  function automatic void request_add(bit select, logic [1:0] trans, bit write, logic [11:0] addr,
                                      logic [2:0] size, logic [31:0] wdata, int foreign_waits);
    request_t entry;
    entry.select        = select;
    entry.trans         = trans;
    entry.write         = write;
    entry.addr          = addr;
    entry.size          = size;
    entry.wdata         = wdata;
    entry.foreign_waits = foreign_waits;
    requests.push_back(entry);
  endfunction

  function automatic void drive_idle();
    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_haddr  = 12'h0;
    ahb_hsize  = 3'd2;
  endfunction

  // queued requests as one pipelined sequence; at_edge: the caller stands on a falling edge of hclk
  task automatic ahb_run(input bit at_edge);
    int      count;
    int      address_index;
    int      data_index;
    int      waits;
    bit      ready;
    result_t blank;
    count           = requests.size();
    address_index   = 0;
    data_index      = -1;
    waits           = 0;
    blank.rdata     = 0;
    blank.error     = 0;
    blank.waits     = 0;
    blank.cancelled = 0;
    results.delete();
    for (int i = 0; i < count; i++)
      results.push_back(blank);
    if (!at_edge)
      @(negedge hclk);
    forever begin
      // data phase
      if (data_index >= 0) begin
        if (requests[data_index].write)
          ahb_hwdata = requests[data_index].wdata;
        foreign_active = !requests[data_index].select;
        foreign_ready  = (waits >= requests[data_index].foreign_waits);
        if (cancel_after_error && requests[data_index].select && ahb_hresp === 1'b1 &&
            ahb_hreadyout === 1'b0 && address_index < count) begin
          results[address_index].cancelled = 1;
          address_index++;
        end
      end else begin
        foreign_active = 0;
        foreign_ready  = 1;
      end

      // address phase
      if (address_index < count) begin
        ahb_hsel   = requests[address_index].select;
        ahb_htrans = requests[address_index].trans;
        ahb_hwrite = requests[address_index].write;
        ahb_haddr  = requests[address_index].addr;
        ahb_hsize  = requests[address_index].size;
      end else begin
        drive_idle();
      end

      ready = foreign_active ? foreign_ready : (ahb_hreadyout === 1'b1);
      if (data_index >= 0) begin
        if (ready) begin
          results[data_index].rdata = ahb_hrdata;
          results[data_index].error = requests[data_index].select && (ahb_hresp === 1'b1);
          results[data_index].waits = waits;
          data_index = -1;
        end else begin
          waits++;
          if (waits > 64) begin
            report_error("AHB transfer never completes");
            finish_run();
          end
        end
      end
      if (ready && address_index < count) begin
        if (requests[address_index].trans[1]) begin
          data_index = address_index;
          waits      = 0;
        end
        address_index++;
      end
      if (address_index >= count && data_index < 0)
        break;
      @(negedge hclk);
    end
    requests.delete();
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    ahb_acquire();
    request_add(1, 2'b10, write, addr, size, wdata, 0);
    ahb_run(0);
    rdata = results[0].rdata;
    error = results[0].error;
    ahb_release();
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    ahb_access(0, addr, 3'd2, 32'h0, rdata, error);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    ahb_access(1, addr, 3'd2, wdata, rdata, error);
  endtask

  task automatic wait_cfg_synced();
    logic [31:0] status;
    real         start;
    start = $realtime;
    forever begin
      ahb_read(ADDR_STATUS, status);
      if (status[1])
        break;
      if ($realtime - start > SYNC_TIMEOUT * HCLK_PERIOD) begin
        report_error($sformatf("STATUS.CFG_SYNCED still 0 after %0d hclk cycles", SYNC_TIMEOUT));
        break;
      end
    end
  endtask

  task automatic set_config(input logic [31:0] value);
    ahb_write(ADDR_LLR_CFG, value);
    wait_cfg_synced();
  endtask

  // fabric reset of the given length; an access may start in the first or second cycle after the rise
  task automatic fabric_reset(input int length, input int access_offset, input bit with_access,
                              input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    ahb_acquire();
    @(negedge hclk);
    hresetn = 0;
    repeat (length)
      @(negedge hclk);
    hresetn = 1;
    if (with_access) begin
      repeat (access_offset)
        @(negedge hclk);
      request_add(1, 2'b10, write, addr, 3'd2, wdata, 0);
      ahb_run(1);
      reset_access = results[0];
    end
    ahb_release();
  endtask

  // background register reads
  task automatic ahb_background();
    logic [11:0] addresses [0:5];
    logic [31:0] data;
    addresses = '{ADDR_STATUS, ADDR_VECTORS, ADDR_BATCHES, ADDR_MOD_ERRORS, ADDR_LLR_CFG, ADDR_ID};
    background_active = 1;
    while (background_run) begin
      ahb_read(addresses[random_range(0, 5)], data);
      repeat (random_range(0, background_gap))
        @(negedge hclk);
    end
    background_active = 0;
  endtask

  task automatic background_start(input int gap);
    background_gap = gap;
    background_run = 1;
    fork
      ahb_background();
    join_none
  endtask

  task automatic background_stop();
    background_run = 0;
    while (background_active)
      @(negedge hclk);
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  // waits on clk and leaves the agent's step behind
  task automatic clk_wait(input int cycles);
    repeat (cycles)
      @(negedge clk);
    #0.2;
  endtask

  task automatic core_reset(input int length);
    int count;
    count = core_release_count;
    clk_wait(1);
    core_reset_length  = length;
    core_reset_request = 1;
    while (core_release_count == count)
      clk_wait(1);
  endtask

  task automatic wait_stream_done();
    clk_wait(2);
    while (!(source_done && pending.size() == 0 && !core_reset_active && !core_reset_request))
      clk_wait(16);
  endtask

  // wait until a vector accepted from now on has been delivered
  task automatic wait_next_vector();
    int     serial;
    longint start;
    serial = vectors_accepted;
    start  = clock_step;
    while (!(outputs_checked > 0 && last_output_serial >= serial)) begin
      if (source_done && pending.size() == 0) begin
        report_error("the source ran out of vectors before the configuration could be checked");
        break;
      end
      clk_wait(8);
      if (clock_step - start > STALL_LIMIT) begin
        report_error("no vector delivered after the configuration settled");
        finish_run();
      end
    end
  endtask

  // with out_ready forced low, wait until an output beat is held by it
  task automatic wait_output_held();
    longint start;
    start = clock_step;
    while (!out_stall_previous) begin
      clk_wait(1);
      if (clock_step - start > STALL_LIMIT) begin
        report_error("no output beat arrived to be held");
        finish_run();
      end
    end
  endtask

  // exact counters once the stream is quiet
  task automatic check_counters_quiet();
    logic [31:0] data;
    repeat (SNAPSHOT_AGE + 5)
      @(negedge hclk);
    ahb_read(ADDR_VECTORS, data);
    if (longint'(data) != counter_value[COUNT_VECTORS])
      report_error($sformatf("VECTORS reads %0d, expected %0d", data, counter_value[COUNT_VECTORS]));
    ahb_read(ADDR_BATCHES, data);
    if (longint'(data) != counter_value[COUNT_BATCHES])
      report_error($sformatf("BATCHES reads %0d, expected %0d", data, counter_value[COUNT_BATCHES]));
    ahb_read(ADDR_MOD_ERRORS, data);
    if (longint'(data) != counter_value[COUNT_MOD_ERRORS])
      report_error($sformatf("MOD_ERRORS reads %0d, expected %0d", data, counter_value[COUNT_MOD_ERRORS]));
    ahb_read(ADDR_STATUS, data);
    if (data[0] != counter_value[COUNT_FRAMING][0])
      report_error($sformatf("STATUS.FRAMING reads %0d, expected %0d", data[0], counter_value[COUNT_FRAMING]));
    $display("counters in cycle %0d: VECTORS %0d, BATCHES %0d, MOD_ERRORS %0d, FRAMING %0d", clock_step,
             counter_value[COUNT_VECTORS], counter_value[COUNT_BATCHES], counter_value[COUNT_MOD_ERRORS],
             counter_value[COUNT_FRAMING]);
  endtask

  // first release of both resets, with an access in the first cycle after hresetn rises
  task automatic start_run();
    logic [31:0] data;
    fork
      begin
        ahb_acquire();
        repeat (6)
          @(negedge hclk);
        hresetn = 1;
        request_add(1, 2'b10, 0, ADDR_STATUS, 3'd2, 32'h0, 0);
        ahb_run(1);
        ahb_release();
      end
      begin
        while (core_release_count == 0)
          clk_wait(1);
      end
    join
    ahb_read(ADDR_ID, data);
    ahb_read(ADDR_PARAMS, data);
    ahb_read(ADDR_LLR_CFG, data);
  endtask

  function automatic real cycles_per_vector(longint first_step, longint last_step, int vectors);
    return real'(last_step - first_step) / real'(vectors);
  endfunction

  // one vector every 96 / LANES cycles, interface specification section 8
  function automatic real interval_limit();
    return 96.0 / real'(lanes) + 0.001;
  endfunction

  // cycles a vector for batches of 1, 4, 6 and 12 back to back, the slowest
  // steady state, interface specification section 8
  function automatic real stated_interval(int size_index);
    real two_lanes [0:3];
    real three_lanes [0:3];
    two_lanes   = '{108.0, 48.0, 48.0, 48.0};
    three_lanes = '{108.0, 35.0, 32.0, 32.0};
    case (lanes)
      2:       return two_lanes[size_index];
      3:       return three_lanes[size_index];
      default: return -1.0;
    endcase
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_workload();
    int  first;
    int  last;
    real interval;
    load_case("workload", 0);
    schedule_add_case(1);
    sink_high_percent = 100;
    source_enabled    = 1;
    background_start(40);
    wait_stream_done();
    background_stop();
    check_counters_quiet();
    if (outputs_checked != case_output_count)
      report_error($sformatf("%0d outputs delivered, %0d expected", outputs_checked, case_output_count));
    if (outputs_checked < 8) begin
      report_error("too few outputs to measure the interval");
      return;
    end
    if (!params_known) begin
      report_error("PARAMS was not read, so LANES and the interval limit are unknown");
      return;
    end

    // Outputs come in bursts, one from each lane slot in turn, so the window
    // spans a whole number of 2 * LANES outputs to avoid a burst bias.
    first    = outputs_checked / 4;
    last     = first + ((outputs_checked / 2) / (2 * lanes)) * (2 * lanes);
    interval = cycles_per_vector(output_step[first], output_step[last], last - first);
    $display("FIGURE cycles_per_vector %0.2f", interval);
    $display("FIGURE steady_from_ns %0.1f", output_time[first]);
    $display("FIGURE steady_to_ns %0.1f", output_time[last]);
    $display("FIGURE lanes %0d", lanes);
    if (interval > interval_limit())
      report_error($sformatf("steady output interval is %0.2f cycles, above 96 / %0d", interval, lanes));
  endtask

  // Mean interval over the steady state of one stretch. The gaps between
  // the last vectors of successive batches must repeat with some period
  // throughout the window, and the mean is taken over the window's whole
  // periods. Returns -1 when no period of at most a quarter of the window
  // repeats.
  function automatic real stretch_interval(int stretch, int size, output int period);
    longint gaps [1:SIZES_BATCHES-1];
    int     first;
    int     whole;
    bit     repeats;
    for (int k = 1; k < SIZES_BATCHES; k++)
      gaps[k] = segment_last_accept[stretch][k] - segment_last_accept[stretch][k - 1];
    first = SIZES_WARM + 1;
    for (int p = 1; p <= SIZES_WINDOW / 4; p++) begin
      repeats = 1;
      for (int k = first; k + p < SIZES_BATCHES && repeats; k++)
        if (gaps[k] != gaps[k + p])
          repeats = 0;
      if (repeats) begin
        period = p;
        whole  = (SIZES_WINDOW / p) * p;
        return cycles_per_vector(segment_last_accept[stretch][SIZES_BATCHES - 1 - whole],
                                 segment_last_accept[stretch][SIZES_BATCHES - 1], size * whole);
      end
    end
    period = 0;
    return -1.0;
  endfunction

  task automatic test_sizes();
    int    sizes [0:3];
    int    stretch_size [1:6];
    int    history_size [1:6];
    int    history_count [1:6];
    int    phases [0:11];
    int    swap;
    int    held;
    int    headers;
    int    found;
    int    chosen;
    int    period;
    real   interval;
    real   longest;
    real   stated;
    string history;
    load_case("sizes", 0);
    sizes = '{1, 4, 6, 12};

    // Stretches of equal batches back to back, each from an idle block at
    // turn phase 0 after a history of other batches, so that every random
    // start reaches the same steady states. At three lanes the steady state
    // of batches of 4 depends on that history and on the phase: after these
    // batches of 12 it is the slowest that the run has found.
    stretch_size  = '{1, 4, 4, 4, 6, 12};
    history_size  = '{0, 0, 1, 12, 0, 0};
    history_count = '{0, 0, 10, 10, 0, 0};
    step_limit    = SIZES_STEP_LIMIT;

    // two passes, each header offered at a chosen phase of the lane turn
    headers = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int b = 0; b < batch_first_line.size(); b++) begin
        if (headers % 12 == 0) begin
          for (int p = 0; p < 12; p++)
            phases[p] = p;
          for (int p = 11; p > 0; p--) begin
            swap         = random_range(0, p);
            held         = phases[p];
            phases[p]    = phases[swap];
            phases[swap] = held;
          end
        end
        schedule_add(OP_GAP, 12 * random_range(0, 1), 0, 0);
        schedule_add(OP_PHASE, phases[headers % 12], 0, 0);
        schedule_add_batch(b, 0, 0);
        headers++;
      end
    end

    // the stretches, each taking the case's batches of its sizes in turn
    for (int s = 1; s <= 6; s++) begin
      schedule_add(OP_DRAIN, 0, 0, 0);
      schedule_add(OP_PHASE, 0, 0, 0);
      for (int part = 0; part < 2; part++) begin
        for (int k = 0; k < (part == 0 ? history_count[s] : SIZES_BATCHES); k++) begin
          found  = 0;
          chosen = -1;
          for (int b = 0; b < batch_first_line.size(); b++)
            if (batch_size[b] == (part == 0 ? history_size[s] : stretch_size[s]))
              found++;
          for (int b = 0, seen = 0; b < batch_first_line.size() && found > 0; b++) begin
            if (batch_size[b] == (part == 0 ? history_size[s] : stretch_size[s])) begin
              if (seen == k % found)
                chosen = b;
              seen++;
            end
          end
          if (chosen < 0) begin
            report_error($sformatf("sizes case has no batch of %0d",
                                   part == 0 ? history_size[s] : stretch_size[s]));
            return;
          end
          schedule_add_batch(chosen, part == 0 ? 0 : s, k);
        end
      end
    end

    sink_high_percent = 100;
    source_enabled    = 1;
    wait_stream_done();
    check_counters_quiet();
    if (header_phase_seen != 'hFFF)
      report_error($sformatf("headers offered at turn phases %03h, not all twelve", header_phase_seen));

    // each size's figure is its slowest steady state over the stretches
    for (int i = 0; i < 4; i++) begin
      longest = -1.0;
      for (int s = 1; s <= 6; s++) begin
        if (stretch_size[s] != sizes[i])
          continue;
        interval = stretch_interval(s, sizes[i], period);
        history  = history_count[s] == 0 ? "idle"
                 : $sformatf("%0d batches of %0d", history_count[s], history_size[s]);
        if (interval < 0.0) begin
          report_error($sformatf("batches of %0d after %s: the gaps between batches do not repeat in the window",
                                 sizes[i], history));
          continue;
        end
        $display("batches of %0d after %s: %0.3f cycles a vector, gaps repeat every %0d batches",
                 sizes[i], history, interval, period);
        if (interval > longest)
          longest = interval;
      end
      if (longest < 0.0)
        continue;
      $display("FIGURE interval_size%0d %0.2f", sizes[i], longest);
      if (!params_known) begin
        report_error("PARAMS was not read, so the stated interval is unknown");
        continue;
      end
      stated = stated_interval(i);
      if (stated < 0.0)
        report_error($sformatf("no interval is stated for batches of %0d at %0d lanes", sizes[i], lanes));
      else if (longest < stated - 0.005 || longest > stated + 0.005)
        report_error($sformatf("batches of %0d back to back take up to %0.3f cycles a vector, %0.0f stated at %0d lanes",
                               sizes[i], longest, stated, lanes));
    end
  endtask

  task automatic test_file(input string name);
    load_case(name, 0);
    schedule_add_case(1);
    sink_high_percent   = 85;
    source_idle_percent = 5;
    source_done         = 0;
    source_enabled      = 1;
    wait_stream_done();
    check_counters_quiet();
  endtask

  // the directed batches, then the batches that reach every sorter bank entry
  task automatic test_ties();
    test_file("ties");
    test_file("entries");
  endtask

  task automatic test_backpressure();
    bit done;
    load_case("traffic", 0);
    schedule_add_case(1);
    sink_high_percent = 100;
    source_enabled    = 1;
    done              = 0;
    fork
      begin
        clk_wait(random_range(50, 200));
        while (!done) begin
          sink_force_low = 1;
          clk_wait(random_range(500, 900));
          sink_force_low    = 0;
          sink_high_percent = 40;
          clk_wait(random_range(200, 400));
          sink_high_percent = 100;
          clk_wait(random_range(60, 200));
        end
      end
    join_none
    wait_stream_done();
    done = 1;
    check_counters_quiet();
    $display("peak of vectors accepted and not delivered: %0d", outstanding_peak);
  endtask

  task automatic test_errors();
    load_case("errors", 0);
    schedule_add_case(1);
    sink_high_percent  = 100;
    reset_hook_enabled = 1;
    source_enabled     = 1;
    forever begin
      clk_wait(4);
      if (reset_hook_waiting) begin
        check_counters_quiet();
        reset_hook_go      = 1;
        reset_hook_waiting = 0;
      end
      if (source_done && pending.size() == 0 && !core_reset_active && !core_reset_request)
        break;
    end
    check_counters_quiet();
    if (core_release_count != 3)
      report_error($sformatf("errors case made %0d core resets, expected 2", core_release_count - 1));
  endtask

  // one cut batch, the checked batch, and a short batch whose header must find the other slot free,
  // taking the modulations in turn
  function automatic void schedule_cut(int position, int argument);
    int modulation;
    int first;
    modulation = cuts_planned % 3;
    first      = batch_first_line[3 * modulation];
    cuts_planned++;
    if (argument % 4 == CUT_TAKEN)
      taken_planned++;
    if (argument % 4 == CUT_HELD)
      held_planned++;
    if ((argument % 4 == CUT_HELD && position > 6) || argument % 4 == CUT_IDLE_HELD)
      output_planned++;
    for (int i = 0; i < 18; i++) begin
      if (i == position)
        schedule_add(OP_CUT, argument, position, 0);
      schedule_add(OP_LINE, first + i, 0, 0);
    end
    if (position == 18)
      schedule_add(OP_CUT, argument, position, 0);
    schedule_add_batch(3 * modulation + 1, 0, 0);
    schedule_add(OP_SLOT, 0, 0, 0);
    schedule_add_batch(3 * modulation + 2, 0, 0);
    schedule_add(OP_DRAIN, 0, 0, 0);
  endfunction

  // A core reset at every beat position of a 12-vector batch: the header,
  // the five R beats, the twelve vectors (beats 6 to 17) and the end of the
  // batch (18). Each reset has the minimum length and is followed by a
  // header in its first cycle with out_ready high, and by a checked batch.
  task automatic test_reset_beats();
    load_case("reset_beats", 1);
    if (batch_first_line.size() != 9) begin
      report_error($sformatf("reset_beats case has %0d batches, not 9", batch_first_line.size()));
      return;
    end
    for (int b = 0; b < 9; b++) begin
      if (batch_size[b] != (b % 3 == 2 ? 1 : 12)) begin
        report_error($sformatf("reset_beats batch %0d holds %0d vectors", b, batch_size[b]));
        return;
      end
    end
    set_config(CFG_ALTERNATE);

    // vector j also taken j + 2 cycles before the reset, which covers its
    // dispatch to a lane, its root issue and its first children
    for (int position = 0; position < 18; position++) begin
      schedule_cut(position, CUT_TAKEN);
      schedule_cut(position, CUT_HELD);
      if (position >= 6)
        schedule_cut(position, CUT_TAKEN + 4 * (position - 5));
    end
    schedule_cut(18, CUT_IDLE);
    schedule_cut(18, CUT_IDLE_HELD);

    sink_high_percent = 100;
    source_enabled    = 1;
    background_start(6);
    wait_stream_done();
    background_stop();
    check_counters_quiet();
    $display("core resets cut into a batch: %0d, beat taken before the reset %0d, beat offered through the reset %0d, output held by out_ready %0d, header taken in the first cycle after %0d, out_ready high there %0d, second header with a free slot %0d",
             cuts, cuts_taken, cuts_held, cuts_output_held, release_headers, release_sinks, slot_headers);
    if (cuts != cuts_planned || cuts_taken != taken_planned || cuts_held != held_planned ||
        cuts_output_held != output_planned || release_headers != cuts_planned || release_sinks != cuts_planned ||
        slot_headers != cuts_planned)
      report_error($sformatf("the resets did not land as planned: %0d cuts, %0d taken, %0d held, %0d with an output held",
                             cuts_planned, taken_planned, held_planned, output_planned));
  endtask

  task automatic test_core_reset();
    load_case("traffic", 1);
    set_config(CFG_ALTERNATE);
    schedule_add_case(2);
    sink_high_percent   = 80;
    source_idle_percent = 3;
    source_enabled      = 1;
    background_start(6);
    for (int r = 0; r < 6; r++) begin
      clk_wait(random_range(150, 900));

      // every other reset meets an output beat held by out_ready
      if (r % 2 == 1) begin
        sink_force_low = 1;
        clk_wait(random_range(40, 200));
      end
      core_reset(core_reset_minimum);
      sink_force_low = 0;
    end
    wait_stream_done();
    background_stop();
    check_counters_quiet();
  endtask

  task automatic test_fabric_reset();
    logic [11:0] addresses [0:4];
    logic [31:0] data;
    addresses = '{ADDR_LLR_CFG, ADDR_STATUS, ADDR_VECTORS, ADDR_BATCHES, ADDR_MOD_ERRORS};
    load_case("traffic", 1);
    set_config(CFG_ALTERNATE);
    schedule_add_case(2);
    sink_high_percent = 95;
    source_enabled    = 1;
    for (int r = 0; r < 6; r++) begin
      clk_wait(random_range(100, 400));
      if (r == 5)
        fabric_reset(FABRIC_RESET_CYCLES, 0, 1, 1, ADDR_LLR_CFG, CFG_ALTERNATE);
      else
        fabric_reset(FABRIC_RESET_CYCLES, r % 2, 1, 0, addresses[r], 32'h0);
      ahb_read(ADDR_ID, data);
      ahb_read(ADDR_PARAMS, data);
      ahb_read(ADDR_LLR_CFG, data);
      wait_cfg_synced();
      wait_next_vector();
      if (r < 5) begin
        set_config(CFG_ALTERNATE);
        wait_next_vector();
      end
    end
    wait_stream_done();
    check_counters_quiet();
  endtask

  // both resets from a random start, then each reset swept across an exchange
  task automatic test_both_resets();
    int          order;
    logic [31:0] data;
    load_case("traffic", 1);
    schedule_add_case(1);
    source_repeat     = 1;
    sink_high_percent = 100;
    source_enabled    = 1;

    // random start: both resets at their minimum length, in a random order and overlap
    clk_wait(random_range(3, 20));
    order = random_range(-6, 6);
    fork
      begin
        if (order > 0)
          #(real'(order));
        core_reset(core_reset_minimum);
      end
      begin
        if (order < 0)
          #(real'(-order));
        fabric_reset(FABRIC_RESET_CYCLES, 0, 1, 0, ADDR_STATUS, 32'h0);
      end
    join
    ahb_read(ADDR_ID, data);
    ahb_read(ADDR_PARAMS, data);
    ahb_read(ADDR_LLR_CFG, data);
    wait_cfg_synced();
    wait_next_vector();

    // each reset at every offset from a write of LLR_CFG
    for (int offset = 0; offset < 30; offset++) begin
      ahb_write(ADDR_LLR_CFG, CFG_ALTERNATE);
      repeat (offset)
        @(negedge hclk);
      fabric_reset(FABRIC_RESET_CYCLES, 0, 0, 0, 12'h0, 32'h0);
      ahb_read(ADDR_LLR_CFG, data);
      wait_cfg_synced();
      wait_next_vector();

      ahb_write(ADDR_LLR_CFG, CFG_ALTERNATE);
      clk_wait(offset);
      core_reset(core_reset_minimum);
      ahb_read(ADDR_LLR_CFG, data);
      wait_next_vector();
    end

    // test mode: short core resets, each meeting an output beat held by out_ready
    set_config(CFG_DEFAULT);
    for (int length = 2; length >= 1; length--) begin
      clk_wait(random_range(100, 300));
      sink_force_low = 1;
      wait_output_held();

      // entering test mode must not disturb the waiting beat
      if (!test_mode) begin
        test_mode = 1;
        clk_wait(random_range(2, 20));
      end
      core_reset(length);
      sink_force_low = 0;
      wait_next_vector();
    end

    // test mode: short fabric resets, with a read of ID in the first or second cycle after the rise
    for (int length = 1; length <= 2; length++) begin
      ahb_write(ADDR_LLR_CFG, CFG_ALTERNATE);
      fabric_reset(length, length - 1, 1, 0, ADDR_ID, 32'h0);
      if (reset_access.error || reset_access.waits != 0 || reset_access.rdata != ID_VALUE)
        report_error($sformatf("test mode: read of ID in cycle %0d after hresetn rises took %0d wait states, %s, data %h",
                               length, reset_access.waits, response_name(reset_access.error), reset_access.rdata));
      ahb_read(ADDR_LLR_CFG, data);
      if (data != CFG_DEFAULT)
        report_error($sformatf("test mode: LLR_CFG reads %h after a fabric reset of %0d cycles", data, length));

      // a write in the first cycle after the rise is kept
      fabric_reset(length, 0, 1, 1, ADDR_LLR_CFG, CFG_ALTERNATE);
      if (reset_access.error || reset_access.waits != 0)
        report_error($sformatf("test mode: write of LLR_CFG in cycle 1 after hresetn rises took %0d wait states, %s",
                               reset_access.waits, response_name(reset_access.error)));
      ahb_read(ADDR_LLR_CFG, data);
      if (data != CFG_ALTERNATE)
        report_error($sformatf("test mode: LLR_CFG reads %h after a write in cycle 1 after hresetn rises", data));
      wait_cfg_synced();
      wait_next_vector();
    end

    // back to functional mode through both resets at their minimum length
    test_mode = 0;
    fork
      core_reset(core_reset_minimum);
      fabric_reset(FABRIC_RESET_CYCLES, 0, 1, 0, ADDR_STATUS, 32'h0);
    join
    ahb_read(ADDR_ID, data);
    ahb_read(ADDR_PARAMS, data);
    ahb_read(ADDR_LLR_CFG, data);
    wait_cfg_synced();
    wait_next_vector();

    source_repeat = 0;
    wait_stream_done();
    check_counters_quiet();
  endtask

  task automatic test_config();
    logic [31:0] values [0:4];
    logic [31:0] data;
    values = '{CFG_ALTERNATE, CFG_DEFAULT, CFG_ALTERNATE | 32'hFFFF_E000, CFG_ALTERNATE, CFG_DEFAULT};
    load_case("traffic", 1);
    schedule_add_case(2);
    sink_high_percent = 100;
    source_enabled    = 1;
    for (int w = 0; w < 5; w++) begin
      clk_wait(random_range(100, 500));

      // write, then read STATUS in the next address phase
      ahb_acquire();
      request_add(1, 2'b10, 1, ADDR_LLR_CFG, 3'd2, values[w], 0);
      request_add(1, 2'b10, 0, ADDR_STATUS, 3'd2, 32'h0, 0);
      ahb_run(0);
      ahb_release();
      ahb_read(ADDR_LLR_CFG, data);
      wait_cfg_synced();
      wait_next_vector();
    end
    wait_stream_done();
    check_counters_quiet();
  endtask

  task automatic test_registers();
    logic [11:0] legal [0:6];
    logic [11:0] unmapped [0:7];
    logic [11:0] tail [0:10];
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    legal    = '{ADDR_ID, ADDR_LLR_CFG, ADDR_STATUS, ADDR_VECTORS, ADDR_BATCHES, ADDR_MOD_ERRORS, ADDR_PARAMS};
    unmapped = '{12'h01C, 12'h020, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC, 12'h006};
    tail     = '{12'h200, 12'h204, 12'h218, 12'hA04, 12'h100, 12'h40C, 12'h814, ADDR_ID, ADDR_LLR_CFG, ADDR_PARAMS,
                 ADDR_STATUS};

    // reset values
    for (int i = 0; i < 7; i++)
      ahb_read(legal[i], data);
    wait_cfg_synced();
    ahb_read(ADDR_STATUS, data);
    if (data != 32'h2)
      report_error($sformatf("STATUS reads %h with no traffic, expected 2", data));

    // LLR_CFG keeps only its fields
    value = 32'hFFFF_FFFF;
    for (int i = 0; i < 8; i++) begin
      ahb_write(ADDR_LLR_CFG, value);
      ahb_read(ADDR_LLR_CFG, data);
      value = random_next();
    end

    // write, then read back in the next address phase
    ahb_acquire();
    request_add(1, 2'b10, 1, ADDR_LLR_CFG, 3'd2, 32'h0000_1234, 0);
    request_add(1, 2'b10, 0, ADDR_LLR_CFG, 3'd2, 32'h0, 0);
    request_add(1, 2'b10, 0, ADDR_STATUS, 3'd2, 32'h0, 0);
    ahb_run(0);
    ahb_release();
    wait_cfg_synced();

    // writes to read-only registers
    for (int i = 0; i < 7; i++) begin
      if (legal[i] == ADDR_LLR_CFG)
        continue;
      ahb_access(1, legal[i], 3'd2, 32'hFFFF_FFFF, data, error);
      if (!error)
        report_error($sformatf("write to read-only 0x%03h not refused", legal[i]));
      ahb_read(legal[i], data);
    end
    ahb_read(ADDR_STATUS, data);
    if (data != 32'h2)
      report_error($sformatf("STATUS reads %h after writes to read-only registers, expected 2", data));

    // unmapped addresses
    for (int i = 0; i < 8; i++) begin
      ahb_access(0, unmapped[i], 3'd2, 32'h0, data, error);
      if (!error)
        report_error($sformatf("read of unmapped 0x%03h not refused", unmapped[i]));
      ahb_access(1, unmapped[i], 3'd2, 32'h0, data, error);
      if (!error)
        report_error($sformatf("write to unmapped 0x%03h not refused", unmapped[i]));
    end
    ahb_read(ADDR_LLR_CFG, data);

    // byte, halfword and doubleword accesses
    for (int i = 0; i < 7; i++) begin
      for (int size = 0; size < 4; size++) begin
        if (size == 2)
          continue;
        ahb_access(0, legal[i] + 12'(size == 0 ? random_range(0, 3) : 0), 3'(size), 32'h0, data, error);
        if (!error)
          report_error($sformatf("read of 0x%03h with size %0d not refused", legal[i], size));
        ahb_access(1, legal[i], 3'(size), 32'h0, data, error);
        if (!error)
          report_error($sformatf("write to 0x%03h with size %0d not refused", legal[i], size));
      end
    end
    ahb_read(ADDR_LLR_CFG, data);
    ahb_read(ADDR_STATUS, data);

    // an ERROR with the next access held behind it, then cancelled
    for (int cancel = 0; cancel < 2; cancel++) begin
      ahb_acquire();
      cancel_after_error = (cancel == 1);
      request_add(1, 2'b10, 1, ADDR_ID, 3'd2, 32'h0, 0);
      request_add(1, 2'b10, 1, ADDR_LLR_CFG, 3'd2, CFG_ALTERNATE, 0);
      request_add(1, 2'b10, 0, ADDR_LLR_CFG, 3'd2, 32'h0, 0);
      request_add(1, 2'b10, 0, 12'h030, 3'd2, 32'h0, 0);
      request_add(1, 2'b10, 0, ADDR_ID, 3'd2, 32'h0, 0);
      ahb_run(0);
      if (!results[0].error || !results[3].error)
        report_error("illegal accesses in a pipelined sequence were not refused");
      if (cancel == 1 && !results[1].cancelled)
        report_error("the access after an ERROR was not cancelled");
      cancel_after_error = 0;
      ahb_release();
    end

    // incrementing burst, idle transfers and another slave's wait states
    ahb_acquire();
    request_add(1, 2'b10, 0, ADDR_ID, 3'd2, 32'h0, 0);
    request_add(1, 2'b11, 0, ADDR_LLR_CFG, 3'd2, 32'h0, 0);
    request_add(1, 2'b11, 0, ADDR_STATUS, 3'd2, 32'h0, 0);
    request_add(1, 2'b11, 0, ADDR_VECTORS, 3'd2, 32'h0, 0);
    request_add(1, 2'b00, 0, 12'hFFC, 3'd0, 32'h0, 0);
    request_add(1, 2'b00, 1, ADDR_LLR_CFG, 3'd2, 32'h0, 0);
    request_add(0, 2'b10, 1, ADDR_LLR_CFG, 3'd2, 32'h0000_0F0F, 3);
    request_add(1, 2'b10, 1, ADDR_LLR_CFG, 3'd2, CFG_DEFAULT, 0);
    request_add(0, 2'b10, 0, 12'h0FC, 3'd2, 32'h0, 2);
    request_add(1, 2'b10, 0, 12'h0FC, 3'd2, 32'h0, 0);
    request_add(0, 2'b10, 0, ADDR_ID, 3'd2, 32'h0, 4);
    request_add(1, 2'b10, 0, ADDR_LLR_CFG, 3'd2, 32'h0, 0);
    ahb_run(0);
    if (results[0].rdata != ID_VALUE)
      report_error("burst read of ID failed");
    if (!results[9].error)
      report_error("unmapped access behind another slave's wait states not refused");
    ahb_release();
    ahb_read(ADDR_LLR_CFG, data);
    if (data != CFG_DEFAULT)
      report_error($sformatf("LLR_CFG reads %h after the last write of %h", data, CFG_DEFAULT));

    // fabric reset with the register written, access in the second cycle after the rise
    ahb_write(ADDR_LLR_CFG, CFG_ALTERNATE);
    fabric_reset(FABRIC_RESET_CYCLES, 1, 1, 0, ADDR_LLR_CFG, 32'h0);
    for (int i = 0; i < 7; i++)
      ahb_read(legal[i], data);
    wait_cfg_synced();

    // accesses held in the reset tail are decoded on their whole address
    for (int i = 0; i < 11; i++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset < 2; offset++) begin
          error = access_is_error(write, tail[i], 3'd2);
          fabric_reset(FABRIC_RESET_CYCLES, offset, 1, write, tail[i], CFG_ALTERNATE);
          if (reset_access.error != error)
            report_error($sformatf("%s of 0x%03h in cycle %0d after hresetn rises got %s", access_name(write),
                                   tail[i], offset + 1, response_name(reset_access.error)));
          if (reset_access.waits < (error ? 2 : 1))
            report_error($sformatf("%s of 0x%03h in cycle %0d after hresetn rises was not held", access_name(write),
                                   tail[i], offset + 1));
          ahb_read(ADDR_LLR_CFG, data);
        end
      end
    end
    wait_cfg_synced();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "sizes":        test_sizes();
      "ties":         test_ties();
      "modulations":  test_file("modulations");
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "core_reset":   test_core_reset();
      "reset_beats":  test_reset_beats();
      "fabric_reset": test_fabric_reset();
      "both_resets":  test_both_resets();
      "config":       test_config();
      "registers":    test_registers();
      default:        report_error($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    int seed;

    // inputs
    clk            = 0;
    hclk           = 0;
    in_valid       = 0;
    in_data        = 128'h0;
    out_ready      = 0;
    ahb_hwdata     = 32'h0;
    ahb_hburst     = 3'b000;
    ahb_hprot      = 4'b0011;
    foreign_active = 0;
    foreign_ready  = 1;
    scan_en        = 0;
    test_mode      = 0;
    scan_in        = '0;
    drive_idle();

    // bench state
    error_count         = 0;
    run_finished        = 0;
    clock_step          = 0;
    stream_armed        = 0;
    source_enabled      = 0;
    schedule_index      = 0;
    presented_index     = -1;
    gap_left            = 0;
    source_done         = 0;
    source_repeat       = 0;
    source_idle_percent = 0;
    sink_high_percent   = 100;
    sink_force_low      = 0;
    in_fire_previous    = 0;
    out_stall_previous  = 0;
    out_data_previous   = 160'h0;
    core_reset_request  = 0;
    core_reset_length   = CORE_RESET_CYCLES;
    core_reset_minimum  = CORE_RESET_CYCLES;
    core_reset_active   = 0;
    core_reset_delay    = 2;
    reset_fall_step     = 0;
    reset_enter_step    = -1;
    reset_leave_step    = -1;
    release_step        = 0;
    core_release_count  = 0;
    reset_hook_enabled  = 0;
    reset_hook_waiting  = 0;
    reset_hook_go       = 0;
    cut_mode            = CUT_NONE;
    cut_position        = 0;
    cut_line            = 0;
    cut_index           = -1;
    cut_lag             = 0;
    cut_countdown       = 0;
    cut_take_step       = -1;
    cut_offered         = 0;
    slot_check          = 0;
    slot_offer_step     = 0;
    slot_headers        = 0;
    ready_seen          = 0;
    cuts_planned        = 0;
    taken_planned       = 0;
    held_planned        = 0;
    output_planned      = 0;
    cuts                = 0;
    cuts_taken          = 0;
    cuts_held           = 0;
    cuts_output_held    = 0;
    release_headers     = 0;
    release_sinks       = 0;
    vectors_accepted    = 0;
    vectors_lost        = 0;
    outputs_checked     = 0;
    last_output_serial  = -1;
    outstanding_peak    = 0;
    last_progress_step  = 0;
    header_phase_seen   = 0;
    framer_state        = FRAME_HEADER;
    framer_left         = 0;
    framer_count        = 0;
    config_mask         = 0;
    switch_value        = 0;
    switch_event        = -1;
    switch_previous     = 0;
    switch_accept_step  = -1;
    register_llr_cfg    = CFG_DEFAULT;
    params_known        = 0;
    params_value        = 32'h0;
    lanes               = 0;
    buffer_entries      = 0;
    fabric_armed        = 0;
    fabric_edge         = 0;
    fabric_low_count    = 0;
    fabric_rise_count   = 0;
    fabric_release_edge = 0;
    fabric_release_time = 0.0;
    fabric_fall_time    = 0.0;
    fabric_reset_seen   = 0;
    cfg_write_edge      = -10;
    synced_state        = 0;
    synced_time         = 0.0;
    config_event_time   = 0.0;
    synced_settle_time  = 0.0;
    data_phase_active   = 0;
    error_first_cycle   = 0;
    data_phase_waits    = 0;
    ahb_busy            = 0;
    cancel_after_error  = 0;
    background_run      = 0;
    background_active   = 0;
    background_gap      = 8;
    for (int which = 0; which < 4; which++)
      counter_set(which, 0, 0.0);
    config_set(USE_DEFAULT);
    step_limit = STEP_LIMIT;
    for (int s = 0; s < 7; s++)
      for (int b = 0; b < SIZES_BATCHES; b++)
        segment_last_accept[s][b] = 0;

    // options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.01725;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state ^ (32'(test_name[i]) << (8 * (i % 4)));
    if (random_state == 0)
      random_state = 1;
    hclk_offset = 0.2 + 0.01 * real'(random_range(0, 200));

    // rst_n stays low for 4 clk cycles and for 4 hclk cycles
    if ($ceil(FABRIC_RESET_CYCLES * HCLK_PERIOD / clk_period) > real'(CORE_RESET_CYCLES))
      core_reset_minimum = int'($ceil(FABRIC_RESET_CYCLES * HCLK_PERIOD / clk_period));

    // resets held from time zero, except in the run that starts from a random state
    if (test_name == "both_resets") begin
      rst_n   = 1;
      hresetn = 1;
    end else begin
      rst_n             = 0;
      hresetn           = 0;
      core_reset_active = 1;
      reset_enter_step  = 2;
      core_reset_length = 8;
    end
    $display("test %s, clk period %0.5f ns, hclk period %0.2f ns from %0.2f ns, core reset %0d cycles", test_name,
             clk_period, HCLK_PERIOD, hclk_offset, core_reset_minimum);

    fork
      clock_core();
      clock_fabric();
      stream_agent();
      ahb_monitor();
    join_none

    if (test_name != "both_resets")
      start_run();
    else
      clk_wait(1);
    core_reset_length = core_reset_minimum;
    run_test();
    clk_wait(4);
    finish_run();
  end

endmodule
