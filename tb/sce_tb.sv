// Self-checking top-level testbench that streams a vector case through sce_top.
module sce_tb;

  import sce_pkg::*;

  // BENCH LIMITS
  localparam int BATCH_BEATS = SEL_BEATS + POUT_BEATS;
  localparam int STALL_LIMIT = 10000;    // cycles with no transfer on either stream
  localparam int HOLD_AFTER_LOAD = 1000; // cycles the backpressure stall outlasts its load
  localparam int IDLE_CYCLES = 1000;     // quiet window after the last expected beat
  localparam int DONE_WINDOW = 2;        // cycles from the beat taken to sb_done or sb_irq
  localparam int ERROR_LIMIT = 10;

  // The top holds a slice's clock enable for 16 cycles after its last load
  // beat. A longer pause lets the slice's clock gate close, so the next beat is
  // only written if the wake-up looked ahead to it.
  localparam int SLICE_GAP = 40;         // idle cycles before a load beat at a slice change

  // PORTS
  logic         clk = 1'b1;
  logic         rst_n = 1'b0;
  logic [255:0] ingest_tdata = '0;
  logic         ingest_tuser = 1'b0;
  logic         ingest_tlast = 1'b0;
  logic         ingest_tvalid = 1'b0;
  logic         ingest_tready;
  logic [255:0] egress_tdata;
  logic         egress_tuser;
  logic         egress_tlast;
  logic         egress_tvalid;
  logic         egress_tready = 1'b0;
  logic         sb_done;
  logic         sb_irq;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  sce_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ingest_tdata (ingest_tdata),
    .ingest_tuser (ingest_tuser),
    .ingest_tlast (ingest_tlast),
    .ingest_tvalid(ingest_tvalid),
    .ingest_tready(ingest_tready),
    .egress_tdata (egress_tdata),
    .egress_tuser (egress_tuser),
    .egress_tlast (egress_tlast),
    .egress_tvalid(egress_tvalid),
    .egress_tready(egress_tready),
    .sb_done      (sb_done),
    .sb_irq       (sb_irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string case_name;
  string cases_dir = "tests/cases";
  int    seed = 1;
  real   period_ns = 1.0;
  int    gap_percent;                    // chance of idle cycles before an ingest beat
  int    ready_percent;                  // chance that egress_tready is high
  string revision = "A0";                // write-slot priority of the partial-output banks
  bit    slice_gaps = 1'b0;              // SLICE_GAP before the beats on each side of a slice change

  typedef enum {RESET_NONE, RESET_PASS, RESET_LOAD, RESET_EGRESS} reset_kind_t;
  reset_kind_t reset_kind = RESET_NONE;

  // VECTORS
  logic [257:0] ingest_beats[$];         // {tuser, tlast, tdata}
  logic [257:0] expected_beats[$];       // {tuser, tlast, tdata}
  logic [255:0] expected_care[$];
  int           expected_irqs;
  int           expected_dones;
  int           held_cycles[int];        // pass cycles of a timed batch, by batch

  // BATCHES OF THE INGEST STREAM
  typedef struct {
    int          packet_end;             // last beat of the config packet
    int          last_load_beat;
    int          count;
    logic [63:0] entry;                  // entry 0
    int          reject_code;            // 0 for an accepted batch
    int          check_end;              // beat whose taking raises sb_irq
  } batch_t;
  batch_t batches[$];
  bit     slice_edge[];                  // by ingest beat, a load beat next to a slice change

  // RUN STATE
  int  cycle = 0;
  bit  judging = 1'b0;                   // outputs are checked
  bit  judge_reset = 1'b0;               // outputs are checked while rst_n is low
  int  reset_low_cycles = 0;             // edges that have sampled rst_n low in a row
  int  reset_left = RESET_MIN_CYCLES;
  bit  replay = 1'b0;                    // the case restarts when rst_n rises
  bit  reset_done = 1'b0;

  int  ingest_index = 0;
  bit  ingest_offered = 1'b0;
  int  gap_left = 0;

  int  egress_index = 0;
  bit  egress_stalled = 1'b0;
  logic [257:0] stalled_beat;
  bit  ready_hold = 1'b0;                // egress_tready forced low
  int  hold_after = 0;
  int  hold_until_beat = -1;             // ingest beat, then hold_after cycles
  int  hold_end = -1;                    // cycle that ends the hold

  int  irq_count = 0;
  int  done_count = 0;
  int  done_credit = 0;
  int  done_wait = 0;
  bit  last_irq = 1'b0;
  bit  last_done = 1'b0;

  int  irq_taken[$];                     // cycles of rejected ends still owed an sb_irq
  int  irq_batch[$];
  bit  irq_late = 1'b0;                  // the first of them is already reported
  int  quiet_until = -1;                 // last cycle that surely precedes the drain's start
  int  quiet_from = 0;
  int  quiet_batch = -1;

  int  last_progress = 0;
  int  idle_left = -1;

  // RESET POINTS
  int  reset_beat = -1;                  // ingest or egress beat that arms the reset
  int  reset_delay = 0;
  int  reset_at = -1;                    // cycle whose posedge sees rst_n low first

  // FIGURES
  int  filter_batch = -1;
  int  project_batch = -1;
  int  twocol_batch = -1;
  int  filter_cycles = -1;
  int  project_cycles = -1;
  int  twocol_cycles = -1;
  int  measure_batch = -1;
  int  measure_start = 0;
  bit  held_measured[int];

  // RANDOM NUMBERS
  // A private generator keeps a seed's run identical in every simulator.
  logic [31:0] random_state;

  function automatic int unsigned draw(int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  // ERRORS
  int errors = 0;

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped at the limit)", errors);
      stop();
    end
  endtask

  task automatic abort(string message);
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    stop();
  endtask

  // The caller must not go on after the verdict, because $finish only takes
  // effect at the end of the time step.
  task automatic stop();
    $finish;
    wait (1'b0);
  endtask

  // VECTOR FILES
  function automatic bit is_comment(string line);
    int index;
    for (index = 0; index < line.len(); index++) begin
      if (line[index] == "#") begin
        return 1'b1;
      end
      if (line[index] != " " && line[index] != "\t" && line[index] != "\n" && line[index] != "\r") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit is_hex(string text);
    foreach (text[index]) begin
      if (!(text[index] inside {["0":"9"], ["a":"f"], ["A":"F"]})) begin
        return 1'b0;
      end
    end
    return text.len() > 0;
  endfunction

  function automatic void split(string line, ref string words[$]);
    int start;
    int index;
    words.delete();
    start = 0;
    for (index = 0; index <= line.len(); index++) begin
      if (index == line.len() || line[index] inside {" ", "\t", "\n", "\r"}) begin
        if (index > start) begin
          words.push_back(line.substr(start, index - 1));
        end
        start = index + 1;
      end
    end
  endfunction

  task automatic read_beats(string path, bit with_care);
    int           file;
    int           line_number;
    string        line;
    string        words[$];
    logic [255:0] data;
    logic [255:0] care;

    file = $fopen(path, "r");
    if (file == 0) begin
      abort($sformatf("cannot open %s", path));
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (is_comment(line)) begin
        continue;
      end
      split(line, words);
      if (words.size() != (with_care ? 4 : 3) || !(words[0] inside {"0", "1"}) || !(words[1] inside {"0", "1"})
          || words[2].len() != 64 || !is_hex(words[2])
          || (with_care && (words[3].len() != 64 || !is_hex(words[3])))) begin
        abort($sformatf("%s line %0d: malformed beat", path, line_number));
      end
      void'($sscanf(words[2], "%h", data));
      if (with_care) begin
        void'($sscanf(words[3], "%h", care));
        expected_beats.push_back({words[0] == "1", words[1] == "1", data});
        expected_care.push_back(care);
      end else begin
        ingest_beats.push_back({words[0] == "1", words[1] == "1", data});
      end
    end
    $fclose(file);
  endtask

  task automatic read_counts(string path);
    int    file;
    bit    found;
    string line;
    string words[$];

    file = $fopen(path, "r");
    if (file == 0) begin
      abort($sformatf("cannot open %s", path));
    end
    found = 1'b0;
    while ($fgets(line, file) != 0) begin
      if (is_comment(line)) begin
        continue;
      end
      split(line, words);
      if (found || words.size() != 2 || $sscanf(words[0], "%d", expected_irqs) != 1
          || $sscanf(words[1], "%d", expected_dones) != 1) begin
        abort($sformatf("%s: expected one line of two counts", path));
      end
      found = 1'b1;
    end
    $fclose(file);
    if (!found) begin
      abort($sformatf("%s: no counts", path));
    end
  endtask

  // Each line gives a timed batch and its pass cycles under A0 and under B0.
  task automatic read_pass_times(string path);
    int    file;
    int    line_number;
    string line;
    string words[$];
    int    batch;
    int    fixed;
    int    rotating;

    file = $fopen(path, "r");
    if (file == 0) begin
      abort($sformatf("cannot open %s", path));
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (is_comment(line)) begin
        continue;
      end
      split(line, words);
      if (words.size() != 3 || $sscanf(words[0], "%d", batch) != 1 || $sscanf(words[1], "%d", fixed) != 1
          || $sscanf(words[2], "%d", rotating) != 1) begin
        abort($sformatf("%s line %0d: expected a batch and two cycle counts", path, line_number));
      end
      if (batch < 0 || batch >= batches.size() || batches[batch].count != 1) begin
        abort($sformatf("%s line %0d: batch %0d is not a one-entry batch of the case", path, line_number, batch));
      end
      held_cycles[batch] = revision == "B0" ? rotating : fixed;
    end
    $fclose(file);
  endtask

  // Each line gives a rejected batch, the beat that ends its config packet or
  // load, and the code.
  task automatic read_rejections(string path);
    int    file;
    int    line_number;
    string line;
    string words[$];
    int    batch;
    int    beat;
    int    code;

    file = $fopen(path, "r");
    if (file == 0) begin
      abort($sformatf("cannot open %s", path));
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (is_comment(line)) begin
        continue;
      end
      split(line, words);
      if (words.size() != 3 || $sscanf(words[0], "%d", batch) != 1 || $sscanf(words[1], "%d", beat) != 1
          || $sscanf(words[2], "%d", code) != 1 || code < 1 || code > 7) begin
        abort($sformatf("%s line %0d: expected a batch, a beat and a code", path, line_number));
      end
      if (batch < 0 || batch >= batches.size()
          || beat != batches[batch].packet_end && beat != batches[batch].last_load_beat) begin
        abort($sformatf("%s line %0d: beat %0d ends neither the packet nor the load of batch %0d", path,
                        line_number, beat, batch));
      end
      batches[batch].reject_code = code;
      batches[batch].check_end = beat;
    end
    $fclose(file);
  endtask

  // A packet has 1 + ceil(count / 4) beats whatever its checks find, and a
  // load beat in the header position opens a rejected batch of LOAD_BEATS.
  task automatic find_batches();
    int     index;
    batch_t batch;

    index = 0;
    while (index < ingest_beats.size()) begin
      batch.count = 0;
      batch.entry = '0;
      batch.reject_code = 0;
      batch.check_end = -1;
      if (ingest_beats[index][257]) begin
        batch.count = int'(ingest_beats[index][12:8]);
        batch.packet_end = index + (batch.count + 3) / 4;
        batch.last_load_beat = batch.packet_end + LOAD_BEATS;
        if (index + 1 < ingest_beats.size()) begin
          batch.entry = ingest_beats[index + 1][63:0];
        end
      end else begin
        batch.packet_end = -1;
        batch.last_load_beat = index + LOAD_BEATS - 1;
      end
      batches.push_back(batch);
      index = batch.last_load_beat + 1;
    end
  endtask

  // Load beat n goes to slice n[7:6], so the slice changes every SLICE_ROWS / 8
  // beats of the load. A rejected batch has its 1,024 load beats too.
  task automatic find_slice_edges();
    int group_beats;
    int first_load_beat;
    int offset;

    group_beats = SLICE_ROWS / 8;
    slice_edge = new[ingest_beats.size()];
    foreach (batches[index]) begin
      first_load_beat = batches[index].last_load_beat - LOAD_BEATS + 1;
      for (int beat = first_load_beat; beat <= batches[index].last_load_beat && beat < ingest_beats.size(); beat++) begin
        offset = (beat - first_load_beat) % group_beats;
        if (offset == 0 || offset == group_beats - 1) begin
          slice_edge[beat] = 1'b1;
        end
      end
    end
  endtask

  // SETTINGS PER RUN
  task automatic choose_run();
    int pass_reach;
    int first_load_beat;
    int load_beats[$];

    if (!$value$plusargs("test=%s", test_name)) begin
      abort("no +test=NAME");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("revision=%s", revision));
    if (revision != "A0" && revision != "B0") begin
      abort($sformatf("unknown revision %s", revision));
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    case (test_name)
      "workload", "twocol": begin
        gap_percent = 0;
        ready_percent = 100;
      end
      "case": begin
        gap_percent = 25;
        ready_percent = 70;
        slice_gaps = 1'b1;
      end
      "skip": begin
        gap_percent = 25;
        ready_percent = 70;
      end
      "reject", "nested": begin
        gap_percent = 25;
        ready_percent = 100;
        slice_gaps = 1'b1;
      end
      "backpressure": begin
        gap_percent = 0;
        ready_percent = 60;
      end
      "sparse": begin
        gap_percent = 0;
        ready_percent = 80;
      end
      "overlap": begin
        gap_percent = 10;
        ready_percent = 50;
        slice_gaps = 1'b1;
      end
      "reset_pass", "reset_load", "reset_egress": begin
        gap_percent = 20;
        ready_percent = 70;
        slice_gaps = 1'b1;
      end
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    case_name = test_name.substr(0, 5) == "reset_" ? "reset" : test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("slice_gaps=%d", slice_gaps));

    read_beats({cases_dir, "/", case_name, ".in"}, 1'b0);
    read_beats({cases_dir, "/", case_name, ".exp"}, 1'b1);
    read_counts({cases_dir, "/", case_name, ".cnt"});
    find_batches();
    find_slice_edges();
    read_pass_times({cases_dir, "/", case_name, ".pass"});
    read_rejections({cases_dir, "/", case_name, ".irq"});
    $display("test %s case %s seed %0d: %0d ingest beats in %0d batches, %0d egress beats, %0d irqs, %0d dones, %0d timed passes (%s)",
             test_name, case_name, seed, ingest_beats.size(), batches.size(), expected_beats.size(),
             expected_irqs, expected_dones, held_cycles.num(), revision);
    if (ingest_beats.size() == 0) begin
      abort("the case has no ingest beats");
    end
    if (slice_gaps) begin
      $display("%0d idle cycles before the load beats on each side of a slice change", SLICE_GAP);
    end

    // figures from the first one-entry batches
    foreach (batches[index]) begin
      if (batches[index].count == 1) begin
        if (batches[index].entry[27] && project_batch < 0) begin
          project_batch = index;
        end
        if (!batches[index].entry[27] && filter_batch < 0) begin
          filter_batch = index;
        end
        if (twocol_batch < 0) begin
          twocol_batch = index;
        end
      end
    end
    if (test_name == "workload" && (filter_batch < 0 || project_batch < 0)) begin
      abort("workload: the case needs a one-entry filter batch and a one-entry projection batch");
    end
    if (test_name == "twocol" && twocol_batch < 0) begin
      abort("twocol: the case has no one-entry batch");
    end
    if (test_name != "workload") begin
      filter_batch = -1;
      project_batch = -1;
    end
    if (test_name != "twocol") begin
      twocol_batch = -1;
    end

    // backpressure across the second batch's load
    // The stall outlasts that load, so the header that follows it waits behind
    // a drain that can't move.
    if (test_name == "backpressure") begin
      if (batches.size() < 2) begin
        abort("backpressure: the case needs two batches");
      end
      ready_hold = 1'b1;
      hold_until_beat = batches[1].last_load_beat;
      hold_after = HOLD_AFTER_LOAD;
    end

    // reset points
    case (test_name)
      "reset_pass": begin
        reset_kind = RESET_PASS;
        if (batches.size() == 0) begin
          abort("reset_pass: the case has no batch");
        end
        // A fully active pass issues LANES rows a cycle in each slice, so its
        // phase lasts at least this long. Otherwise only the first result is
        // sure to be in flight.
        pass_reach = START_DELAY + SLICE_LATENCY;
        if (batches[0].entry[25:24] == ACT_ALL) begin
          pass_reach = pass_reach + SLICE_ROWS / LANES;
        end
        reset_beat = batches[0].last_load_beat;
        reset_delay = 1 + draw(pass_reach);
      end
      "reset_load": begin
        reset_kind = RESET_LOAD;
        foreach (batches[index]) begin
          first_load_beat = batches[index].last_load_beat - LOAD_BEATS + 1;
          for (int beat = first_load_beat; beat < batches[index].last_load_beat; beat++) begin
            if (beat < ingest_beats.size()) begin
              load_beats.push_back(beat);
            end
          end
        end
        if (load_beats.size() == 0) begin
          abort("reset_load: the case has no load beat");
        end
        reset_beat = load_beats[draw(load_beats.size())];
      end
      "reset_egress": begin
        reset_kind = RESET_EGRESS;
        if (expected_beats.size() < 2) begin
          abort("reset_egress: the case has too few egress beats");
        end
        do begin
          reset_beat = 1 + draw(expected_beats.size() - 1);
        end while (reset_beat % BATCH_BEATS == 0);
        reset_delay = 1 + draw(3);
      end
      default: ;
    endcase
    if (reset_kind != RESET_NONE) begin
      $display("reset %s at beat %0d, delay %0d", test_name.substr(6, test_name.len() - 1), reset_beat, reset_delay);
    end
  endtask

  // CLOCK
  // The clock starts high so that its first rising edge already sees rst_n low.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // DRIVE AT THE FALLING EDGE
  task automatic drive();
    logic [257:0] beat;

    if (reset_at == cycle + 1) begin
      start_reset();
    end

    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      if (reset_kind == RESET_EGRESS && replay) begin
        egress_tready = 1'b0;
      end else begin
        egress_tready = draw(100) < ready_percent;
      end
      return;
    end

    // replay from the first beat in the first cycle out of reset
    if (!rst_n && replay) begin
      ingest_index = 0;
      ingest_offered = 1'b0;
      gap_left = 0;
      replay = 1'b0;
      ready_hold = 1'b0;
    end
    rst_n = 1'b1;

    // ingest
    if (!ingest_offered && ingest_index < ingest_beats.size()) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        ingest_offered = 1'b1;
      end
    end
    if (ingest_offered) begin
      beat = ingest_beats[ingest_index];
      ingest_tuser = beat[257];
      ingest_tlast = beat[256];
      ingest_tdata = beat[255:0];
      ingest_tvalid = 1'b1;
    end else begin
      ingest_tvalid = 1'b0;
      ingest_tuser = 1'b0;
      ingest_tlast = 1'b0;
      ingest_tdata = {8{draw(32'hFFFF_FFFF)}};
    end

    // egress
    if (hold_end >= 0 && cycle >= hold_end) begin
      ready_hold = 1'b0;
      hold_end = -1;
    end
    if (idle_left >= 0) begin
      egress_tready = 1'b1;
    end else if (ready_hold) begin
      egress_tready = 1'b0;
    end else begin
      egress_tready = draw(100) < ready_percent;
    end
  endtask

  task automatic start_reset();
    reset_left = RESET_MIN_CYCLES;
    judge_reset = 1'b1;
    replay = 1'b1;
    reset_done = 1'b1;
    reset_at = -1;
    $display("cycle %0d: rst_n low for %0d cycles", cycle + 1, RESET_MIN_CYCLES);
  endtask

  // CHECK BEFORE THE RISING EDGE
  task automatic observe();
    bit ingest_fire;
    bit egress_fire;

    cycle++;

    // reset
    // The outputs fall one cycle after the edge that first samples rst_n low.
    if (!rst_n) begin
      reset_low_cycles++;
      if (judge_reset && reset_low_cycles > 1) begin
        if (ingest_tready !== 1'b0) fail($sformatf("ingest_tready is %b while rst_n is low", ingest_tready));
        if (egress_tvalid !== 1'b0) fail($sformatf("egress_tvalid is %b while rst_n is low", egress_tvalid));
        if (sb_done !== 1'b0) fail($sformatf("sb_done is %b while rst_n is low", sb_done));
        if (sb_irq !== 1'b0) fail($sformatf("sb_irq is %b while rst_n is low", sb_irq));
      end
      egress_index = 0;
      egress_stalled = 1'b0;
      irq_count = 0;
      done_count = 0;
      done_credit = 0;
      done_wait = 0;
      last_irq = 1'b0;
      last_done = 1'b0;
      irq_taken.delete();
      irq_batch.delete();
      irq_late = 1'b0;
      quiet_until = -1;
      measure_batch = -1;
      last_progress = cycle;
      judging = 1'b1;
      return;
    end
    reset_low_cycles = 0;
    if (!judging) begin
      return;
    end

    if ($isunknown({ingest_tready, egress_tvalid, sb_done, sb_irq})) begin
      fail($sformatf("unknown control output: ingest_tready %b egress_tvalid %b sb_done %b sb_irq %b",
                     ingest_tready, egress_tvalid, sb_done, sb_irq));
    end
    ingest_fire = ingest_tvalid && ingest_tready === 1'b1;
    egress_fire = egress_tvalid === 1'b1 && egress_tready;

    // a stalled egress beat holds
    if (egress_stalled) begin
      if (egress_tvalid !== 1'b1) begin
        fail($sformatf("egress beat %0d: egress_tvalid fell before the beat was taken", egress_index));
      end else if ({egress_tuser, egress_tlast, egress_tdata} !== stalled_beat) begin
        fail($sformatf("egress beat %0d: the beat changed while stalled", egress_index));
      end
    end
    egress_stalled = egress_tvalid === 1'b1 && !egress_tready;
    stalled_beat = {egress_tuser, egress_tlast, egress_tdata};

    // figures
    if (measure_batch >= 0 && egress_tvalid === 1'b1 && egress_index % BATCH_BEATS == 0) begin
      record_figure(cycle - measure_start - START_DELAY - DRAIN_DELAY);
    end

    if (ingest_fire) begin
      take_ingest();
    end
    if (egress_fire) begin
      take_egress();
    end

    // sideband
    if (sb_irq === 1'b1) begin
      irq_count++;
      if (last_irq) begin
        fail("sb_irq high for more than one cycle");
      end
      if (irq_taken.size() == 0 || irq_taken[0] >= cycle) begin
        fail("sb_irq with no rejected packet or load taken before it");
      end else begin
        if (irq_late) begin
          $display("cycle %0d: the late sb_irq of batch %0d, %0d cycles after its beat was taken", cycle,
                   irq_batch[0], cycle - irq_taken[0]);
        end
        void'(irq_taken.pop_front());
        void'(irq_batch.pop_front());
        irq_late = 1'b0;
      end
    end
    if (irq_taken.size() > 0 && !irq_late && cycle - irq_taken[0] > DONE_WINDOW) begin
      fail($sformatf("no sb_irq within %0d cycles of ingest beat %0d, which ends rejected batch %0d (code %0d)",
                     DONE_WINDOW, batches[irq_batch[0]].check_end, irq_batch[0], batches[irq_batch[0]].reject_code));
      irq_late = 1'b1;
    end
    if (sb_done === 1'b1) begin
      done_count++;
      if (last_done) begin
        fail("sb_done high for more than one cycle");
      end
      if (done_credit == 0) begin
        fail("sb_done with no last egress beat taken");
      end else begin
        done_credit--;
        done_wait = 0;
      end
    end
    last_irq = sb_irq === 1'b1;
    last_done = sb_done === 1'b1;
    if (done_credit > 0) begin
      done_wait++;
      if (done_wait > DONE_WINDOW) begin
        fail($sformatf("no sb_done within %0d cycles of the last beat of a batch", DONE_WINDOW));
        done_credit = 0;
        done_wait = 0;
      end
    end

    // reset points
    if (reset_kind == RESET_PASS && reset_at > 0 && egress_tvalid === 1'b1) begin
      abort($sformatf("reset_pass: egress began before the reset point (%0d cycles after the last load beat)",
                      reset_delay));
    end
    if (reset_kind == RESET_EGRESS && !reset_done && reset_at < 0 && egress_index == reset_beat) begin
      ready_hold = 1'b1;
      reset_at = cycle + reset_delay;
    end

    // watchdog
    if (ingest_fire || egress_fire) begin
      last_progress = cycle;
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      abort($sformatf("no transfer for %0d cycles: %0d of %0d ingest beats taken, %0d of %0d egress beats",
                      STALL_LIMIT, ingest_index, ingest_beats.size(), egress_index, expected_beats.size()));
    end

    // end of the case
    if (idle_left < 0 && reset_left == 0 && !replay && ingest_index == ingest_beats.size()
        && egress_index == expected_beats.size()) begin
      if (reset_kind != RESET_NONE && !reset_done) begin
        abort($sformatf("%s: the case ended before the reset point", test_name));
      end
      idle_left = IDLE_CYCLES;
    end
    if (idle_left > 0) begin
      idle_left--;
      last_progress = cycle;
    end else if (idle_left == 0) begin
      finish_run();
    end
  endtask

  task automatic take_ingest();
    if (cycle <= quiet_until) begin
      fail($sformatf("ingest beat %0d taken %0d cycles after the last load beat of batch %0d, before its drain can have started",
                     ingest_index, cycle - quiet_from, quiet_batch));
    end
    foreach (batches[index]) begin
      if (batches[index].reject_code != 0 && batches[index].check_end == ingest_index) begin
        irq_taken.push_back(cycle);
        irq_batch.push_back(index);
      end
      if (batches[index].reject_code == 0 && batches[index].last_load_beat == ingest_index) begin
        quiet_batch = index;
        quiet_from = cycle;
        quiet_until = cycle + drain_floor(batches[index]);
      end
      if (batches[index].last_load_beat == ingest_index
          && (index == filter_batch || index == project_batch || index == twocol_batch
              || held_cycles.exists(index))) begin
        if (measure_batch >= 0) begin
          fail($sformatf("batch %0d ended its load before batch %0d began its drain", index, measure_batch));
        end
        measure_batch = index;
        measure_start = cycle;
      end
    end
    if (ingest_index == hold_until_beat) begin
      hold_end = cycle + hold_after;
      hold_until_beat = -1;
    end
    if (!reset_done && ingest_index == reset_beat) begin
      if (reset_kind == RESET_LOAD) begin
        reset_at = cycle + 1;
      end else if (reset_kind == RESET_PASS) begin
        reset_at = cycle + reset_delay;
      end
    end
    ingest_index++;
    ingest_offered = 1'b0;
    gap_left = draw(100) < gap_percent ? 1 + draw(3) : 0;
    if (slice_gaps && ingest_index < ingest_beats.size() && slice_edge[ingest_index]) begin
      gap_left = SLICE_GAP;
    end
  endtask

  task automatic take_egress();
    logic [257:0] expected;
    logic [255:0] care;
    string        place;

    if (egress_index >= expected_beats.size()) begin
      fail($sformatf("egress beat %0d is not expected (tuser %b tlast %b tdata %064h)",
                     egress_index, egress_tuser, egress_tlast, egress_tdata));
      egress_index++;
      return;
    end
    expected = expected_beats[egress_index];
    care = expected_care[egress_index];
    place = $sformatf("egress beat %0d (batch beat %0d)", egress_index, egress_index % BATCH_BEATS);
    if (egress_tuser !== expected[257]) begin
      fail($sformatf("%s tuser: got %b expected %b", place, egress_tuser, expected[257]));
    end
    if (egress_tlast !== expected[256]) begin
      fail($sformatf("%s tlast: got %b expected %b", place, egress_tlast, expected[256]));
    end
    if (((egress_tdata ^ expected[255:0]) & care) !== '0) begin
      fail($sformatf("%s tdata: got %064h expected %064h care %064h", place, egress_tdata, expected[255:0], care));
    end
    if (egress_tlast === 1'b1) begin
      done_credit++;
    end
    egress_index++;
  endtask

  // HEADER AFTER A LOAD
  // The drain's start is internal and the bench keeps to the ports, so that it
  // runs unchanged on netlists. It holds a lower bound of that start instead: the
  // first pass starts START_DELAY cycles after the last load beat at the
  // earliest, and a first entry over every row then issues LANES rows a cycle in
  // each slice. A beat taken within the bound is early for certain, but a block
  // that waits for part of the pass only is not caught.
  function automatic int drain_floor(batch_t batch);
    if (batch.entry[25:24] == ACT_ALL) begin
      return START_DELAY + SLICE_ROWS / LANES;
    end
    return START_DELAY;
  endfunction

  task automatic record_figure(int cycles);
    if (measure_batch == filter_batch) begin
      filter_cycles = cycles;
    end
    if (measure_batch == project_batch) begin
      project_cycles = cycles;
    end
    if (measure_batch == twocol_batch) begin
      twocol_cycles = cycles;
    end
    if (held_cycles.exists(measure_batch)) begin
      held_measured[measure_batch] = 1'b1;
      if (cycles != held_cycles[measure_batch]) begin
        fail($sformatf("batch %0d pass: %0d cycles, the cycle model gives %0d under %s", measure_batch, cycles,
                       held_cycles[measure_batch], revision));
      end
    end
    $display("batch %0d: %0d cycles from the last load beat to the first egress beat", measure_batch,
             cycles + START_DELAY + DRAIN_DELAY);
    measure_batch = -1;
  endtask

  // VERDICT
  task automatic finish_run();
    if (irq_count != expected_irqs) begin
      fail($sformatf("sb_irq pulses: got %0d expected %0d", irq_count, expected_irqs));
    end
    if (done_count != expected_dones) begin
      fail($sformatf("sb_done pulses: got %0d expected %0d", done_count, expected_dones));
    end
    if (filter_batch >= 0 && filter_cycles < 0 || project_batch >= 0 && project_cycles < 0
        || twocol_batch >= 0 && twocol_cycles < 0) begin
      fail("a measured batch sent no egress beat");
    end
    if (held_measured.num() != held_cycles.num()) begin
      fail($sformatf("%0d of %0d timed batches sent an egress beat", held_measured.num(), held_cycles.num()));
    end
    // The pipeline has a fixed latency, so a fully active pass takes an exact number of cycles.
    if (filter_batch >= 0 && filter_cycles != SLICE_ROWS / LANES + FILTER_PASS_LATENCY) begin
      fail($sformatf("filter pass: %0d cycles, expected %0d", filter_cycles, SLICE_ROWS / LANES + FILTER_PASS_LATENCY));
    end
    if (project_batch >= 0 && project_cycles != POUT_BEATS + PROJECT_PASS_LATENCY) begin
      fail($sformatf("projection pass: %0d cycles, expected %0d", project_cycles, POUT_BEATS + PROJECT_PASS_LATENCY));
    end
    if (twocol_batch >= 0 && twocol_cycles != 2 * SLICE_ROWS / BANKS + TWOCOL_PASS_LATENCY) begin
      fail($sformatf("two-column pass: %0d cycles, expected %0d", twocol_cycles, 2 * SLICE_ROWS / BANKS + TWOCOL_PASS_LATENCY));
    end
    if (test_name == "workload") begin
      $display("FIGURE filter_cycles %0d", filter_cycles);
      $display("FIGURE project_cycles %0d", project_cycles);
      $display("FIGURE lanes %0d", LANES);
    end
    if (test_name == "twocol") begin
      $display("FIGURE twocol_cycles %0d", twocol_cycles);
    end
    $display("%0d cycles, %0d ingest beats, %0d egress beats, %0d irqs, %0d dones",
             cycle, ingest_index, egress_index, irq_count, done_count);
    if (errors > 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
    end else begin
      $display("BENCH PASS");
    end
    stop();
  endtask

  // MAIN LOOP
  // Inputs change at the falling edge and outputs are sampled a quarter period
  // before the rising edge, so the sample is what the rising edge sees.
  initial begin
    choose_run();
    forever begin
      @(negedge clk);
      drive();
      #(period_ns * 0.25 * 1ns);
      observe();
    end
  end

endmodule
