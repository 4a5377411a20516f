module export_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import export_model::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CLEAR = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00c;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_QUADS_IN = 12'h100;
  localparam logic [11:0] REG_QUADS_OUT = 12'h104;
  localparam logic [11:0] REG_WAVES_RETIRED = 12'h108;
  localparam logic [11:0] REG_STALL_CYCLES = 12'h10c;
  localparam logic [11:0] REG_DROPS = 12'h110;
  localparam logic [31:0] ID_VALUE = 32'h45580100;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1e0b1001;
  localparam int MARCH_OPERATIONS = 2560;

  // CLOCKS
  logic clk = 0;
  logic pclk = 0;
  logic tck = 0;
  real clk_half = 0.5;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_half = period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  // The side clocks run 0.3% off 100 MHz and 25 MHz so that their phase against clk keeps moving.
  initial begin
    #3.3;
    forever #5.015 pclk = ~pclk;
  end

  longint pclk_edges = 0;

  always @(posedge pclk)
    pclk_edges++;

  initial begin
    #7.1;
    forever #20.05 tck = ~tck;
  end

  // DUT PORTS
  // The resets start high and fall at power-on so that asynchronous resets see an edge.
  logic rst_n = 1;
  logic presetn = 1;
  logic trst_n = 1;

  logic [3:0] exp_valid = '0;
  logic [3:0] exp_ready;
  logic [255:0] exp_color [4];
  logic [15:0] exp_mask [4];
  logic [7:0] exp_wave [4];
  logic [13:0] exp_tile [4];

  logic [3:0] rb_valid;
  logic [3:0] rb_ready = '1;
  logic [255:0] rb_color [4];
  logic [15:0] rb_mask [4];
  logic [7:0] rb_wave [4];
  logic [13:0] rb_tile [4];

  logic launch_valid = 0;
  logic launch_ready;
  logic [7:0] launch_wave = '0;
  logic [13:0] launch_tile = '0;
  logic [15:0] launch_seq = '0;
  logic [4:0] launch_quads = '0;
  logic [1:0] launch_array = '0;
  logic [3:0] launch_done_valid;
  logic [31:0] launch_done_wave;

  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  logic tms = 1;
  logic tdi = 0;
  logic tdo;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  initial
    for (int p = 0; p < 4; p++) begin
      exp_color[p] = '0;
      exp_mask[p] = '0;
      exp_wave[p] = '0;
      exp_tile[p] = '0;
    end

  export_unit dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn), .tck(tck), .trst_n(trst_n),
    .exp0_valid(exp_valid[0]), .exp0_ready(exp_ready[0]), .exp0_color(exp_color[0]), .exp0_mask(exp_mask[0]),
    .exp0_wave(exp_wave[0]), .exp0_tile(exp_tile[0]),
    .exp1_valid(exp_valid[1]), .exp1_ready(exp_ready[1]), .exp1_color(exp_color[1]), .exp1_mask(exp_mask[1]),
    .exp1_wave(exp_wave[1]), .exp1_tile(exp_tile[1]),
    .exp2_valid(exp_valid[2]), .exp2_ready(exp_ready[2]), .exp2_color(exp_color[2]), .exp2_mask(exp_mask[2]),
    .exp2_wave(exp_wave[2]), .exp2_tile(exp_tile[2]),
    .exp3_valid(exp_valid[3]), .exp3_ready(exp_ready[3]), .exp3_color(exp_color[3]), .exp3_mask(exp_mask[3]),
    .exp3_wave(exp_wave[3]), .exp3_tile(exp_tile[3]),
    .rb0_valid(rb_valid[0]), .rb0_ready(rb_ready[0]), .rb0_color(rb_color[0]), .rb0_mask(rb_mask[0]),
    .rb0_wave(rb_wave[0]), .rb0_tile(rb_tile[0]),
    .rb1_valid(rb_valid[1]), .rb1_ready(rb_ready[1]), .rb1_color(rb_color[1]), .rb1_mask(rb_mask[1]),
    .rb1_wave(rb_wave[1]), .rb1_tile(rb_tile[1]),
    .rb2_valid(rb_valid[2]), .rb2_ready(rb_ready[2]), .rb2_color(rb_color[2]), .rb2_mask(rb_mask[2]),
    .rb2_wave(rb_wave[2]), .rb2_tile(rb_tile[2]),
    .rb3_valid(rb_valid[3]), .rb3_ready(rb_ready[3]), .rb3_color(rb_color[3]), .rb3_mask(rb_mask[3]),
    .rb3_wave(rb_wave[3]), .rb3_tile(rb_tile[3]),
    .launch_valid(launch_valid), .launch_ready(launch_ready), .launch_wave(launch_wave), .launch_tile(launch_tile),
    .launch_seq(launch_seq), .launch_quads(launch_quads), .launch_array(launch_array),
    .launch_done_valid(launch_done_valid), .launch_done_wave(launch_done_wave),
    .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata),
    .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .tms(tms), .tdi(tdi), .tdo(tdo),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // BENCH STATE
  unit_model model;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;
  string test_name = "workload";
  int seed = 1;

  // The bench draws from its own generator, because a simulator may seed each process apart from $urandom(seed).
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int a, int b);
    int low;
    int high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic void report(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // TRAFFIC PLANS
  typedef struct {
    int label;            // names the wave for the test, 0 for none
    int tag;              // -1: a free tag when presented
    bit force_tag;        // present the tag even while it is outstanding
    int tile;
    int seq;              // -1: the next seq of the tile
    int quads;            // value presented on launch_quads
    int array;
    int exports;          // exports sent for the wave
    int export_port;      // -1: the port launch_array names
    int export_tile;      // -1: the tile of the launch
    int delay;            // cycles from the launch transfer to the first export
    int gap;              // idle cycles between exports
    longint not_before;   // first edge at which the launch may transfer
    longint sched;        // earliest transfer edge of the first export, 0 for none
    bit merge;            // interleave with exports already waiting at the port
    bit hold;             // keep the exports until the test releases them
  } launch_plan;

  typedef struct {
    logic [255:0] color;
    logic [15:0] mask;
    logic [7:0] wave;
    logic [13:0] tile;
    longint earliest;
    int follow;           // edges after the watched acceptance, -1 for none
  } export_item;

  launch_plan launch_queue[$];
  launch_plan launch_current;
  bit launch_presenting = 0;
  bit launch_pool_tag = 0;
  export_item port_queue[4][$];
  export_item held_items[int][$];
  bit port_presenting[4];

  int label_tag[int];
  longint label_cycle[int];             // edge at which the labelled launch was taken

  // TAGS AND TILES
  bit tag_busy[256];
  int free_tags[$];
  bit reuse_newest = 0;
  int next_seq[int];
  int tile_counter = 1;
  longint serial = 0;

  function automatic void rebuild_tag_pool();
    free_tags.delete();
    for (int t = 0; t < 256; t++) begin
      tag_busy[t] = 0;
      free_tags.push_back(t);
    end
  endfunction

  function automatic void take_tag(int tag);
    tag_busy[tag] = 1;
    foreach (free_tags[i])
      if (free_tags[i] == tag) begin
        free_tags.delete(i);
        break;
      end
  endfunction

  function automatic void give_tag(int tag);
    if (!tag_busy[tag])
      return;
    tag_busy[tag] = 0;
    free_tags.push_back(tag);
  endfunction

  function automatic int fresh_tile(int slice);
    int tile;
    tile = ((tile_counter % 4000) << 2) | slice;
    tile_counter++;
    return tile;
  endfunction

  function automatic int seq_of(int tile);
    if (!next_seq.exists(tile))
      next_seq[tile] = (random_range(0, 3) == 0) ? 16'hfffe : int'(random_range(0, 65535));
    return next_seq[tile];
  endfunction

  function automatic launch_plan plan(int tile, int quads, int array, int delay = 0);
    launch_plan p;
    p.label = 0;
    p.tag = -1;
    p.force_tag = 0;
    p.tile = tile;
    p.seq = -1;
    p.quads = quads;
    p.array = array;
    p.exports = quads;
    p.export_port = -1;
    p.export_tile = -1;
    p.delay = delay;
    p.gap = 0;
    p.not_before = 0;
    p.sched = 0;
    p.merge = 0;
    p.hold = 0;
    return p;
  endfunction

  // A launch that waits in the queue until its label is released
  function automatic void queue_held(int label, int tile, int quads, int array, int delay = 0);
    launch_plan p;
    p = plan(tile, quads, array, delay);
    p.label = label;
    p.hold = 1;
    launch_queue.push_back(p);
  endfunction

  function automatic export_item make_export(int tag, int tile);
    export_item item;
    serial++;
    for (int w = 0; w < 8; w++)
      item.color[32*w +: 32] = random_word();
    item.color[255:224] = 32'(serial);
    item.mask = 16'(random_word());
    item.wave = 8'(tag);
    item.tile = 14'(tile);
    item.earliest = 0;
    item.follow = -1;
    return item;
  endfunction

  function automatic void schedule_exports(launch_plan p, int tag, longint launched_at);
    int port;
    int tile;
    longint start;
    int position;
    export_item item;
    port = (p.export_port >= 0) ? p.export_port : p.array;
    tile = (p.export_tile >= 0) ? p.export_tile : p.tile;
    start = launched_at + 1 + p.delay;
    if (p.sched > start)
      start = p.sched;
    position = 0;
    for (int i = 0; i < p.exports; i++) begin
      item = make_export(tag, tile);
      item.earliest = start + i * (1 + p.gap);
      if (p.hold) begin
        held_items[p.label].push_back(item);
      end
      else if (p.merge) begin
        position = random_range(position, port_queue[port].size());
        port_queue[port].insert(position, item);
        position++;
      end
      else
        port_queue[port].push_back(item);
    end
  endfunction

  // exports of a held wave go to its port now, the first count of them (all for -1)
  function automatic void release_wave(int label, int port, int count = -1);
    export_item item;
    int n;
    n = 0;
    while (held_items.exists(label) && held_items[label].size() > 0 && (count < 0 || n < count)) begin
      item = held_items[label].pop_front();
      item.earliest = 0;
      port_queue[port].push_back(item);
      n++;
    end
  endfunction

  function automatic void push_export(int port, int tag, int tile, longint earliest = 0);
    export_item item;
    item = make_export(tag, tile);
    item.earliest = earliest;
    port_queue[port].push_back(item);
  endfunction

  // RENDER BACKEND READY
  int rb_stall_percent[4];
  longint rb_low_until[4];
  bit rb_force_low[4];

  // MEASUREMENT
  longint window_from = -1;
  longint window_to = -1;
  longint window_transfers[4];
  longint window_accepts[4];
  int wait_run[4];
  int wait_max[4];
  longint last_accept_edge[4];
  longint earlier_accept_edge[4];       // the same port's acceptance before the last one
  bit launch_low_expected = 0;
  bit mbist_watch = 0;
  int own_run = 0;
  bit own_quiet = 0;
  longint own_start = -1;
  int own_count = 0;
  bit core_in_reset = 0;
  int released_edges = 0;
  int release_launch_edge = -1;
  int release_exp_edge [4];
  bit release_check = 0;
  bit checks_on = 0;
  bit reset_settled = 0;                 // the power-on reset has had four edges to act
  longint tag_done_cycle [256];
  int reuse_next_cycle = 0;              // launches of a tag in the cycle after its launch_done
  int launches_admitted[4];

  // one export followed from its acceptance to its transfer, by the serial in its color
  longint watch_serial = -1;
  longint watch_accept = -1;
  longint watch_transfer = -1;
  bit watch_head = 0;                    // eligible wave, idle slice and rb_ready high at acceptance
  bit watch_condition = 0;               // the interface's head latency condition at acceptance
  longint watch_present = -1;            // first edge with the watched export on rbN

  // an export that must never leave the unit, by its serial
  longint banned_serial = -1;

  // a launch presented in the cycle after the launch_done pulse of a tag
  int relaunch_after_tag = -1;
  launch_plan relaunch_plan;

  // render backends that raise rbN_ready only after they see rbN_valid
  bit rb_after_valid[4];

  function automatic void clear_window(longint from, longint to);
    window_from = from;
    window_to = to;
    for (int s = 0; s < 4; s++) begin
      window_transfers[s] = 0;
      window_accepts[s] = 0;
    end
  endfunction

  function automatic void clear_waits();
    for (int p = 0; p < 4; p++) begin
      wait_run[p] = 0;
      wait_max[p] = 0;
    end
  endfunction

  function automatic void flush_after_reset();
    launch_queue.delete();
    launch_presenting = 0;
    for (int p = 0; p < 4; p++) begin
      port_queue[p].delete();
      port_presenting[p] = 0;
    end
    held_items.delete();
    rebuild_tag_pool();
    model.reset_core();
  endfunction

  // OUTPUT MONITORS
  function automatic void observe_outputs();
    for (int s = 0; s < 4; s++) begin
      model.observe_rb(s, rb_valid[s], rb_ready[s], {rb_color[s], rb_mask[s], rb_wave[s], rb_tile[s]});
      if (rb_valid[s] && watch_present < 0 && watch_serial >= 0 && rb_color[s][255:224] == 32'(watch_serial))
        watch_present = cycle;
      if (rb_valid[s] && rb_ready[s]) begin
        if (watch_serial >= 0 && rb_color[s][255:224] == 32'(watch_serial))
          watch_transfer = cycle;
        if (banned_serial >= 0 && rb_color[s][255:224] == 32'(banned_serial))
          report($sformatf("rb%0d carried the surplus export as a quad of wave %0d tile 0x%0h", s, rb_wave[s],
                           rb_tile[s]));
        model.drain(s, rb_color[s], rb_mask[s], int'(rb_wave[s]), int'(rb_tile[s]));
        if (cycle >= window_from && cycle < window_to)
          window_transfers[s]++;
      end
    end
    for (int lane = 0; lane < 4; lane++)
      if (launch_done_valid[lane]) begin
        model.done_pulse(lane, int'(launch_done_wave[8*lane +: 8]));
        tag_done_cycle[launch_done_wave[8*lane +: 8]] = cycle;
        give_tag(int'(launch_done_wave[8*lane +: 8]));
        if (relaunch_after_tag == int'(launch_done_wave[8*lane +: 8])) begin
          launch_queue.push_front(relaunch_plan);
          relaunch_after_tag = -1;
        end
      end
  endfunction

  // INPUT MONITORS
  function automatic void observe_inputs();
    bit admitted;
    bit fired [4];
    bit contended;
    int slice;
    int kind;
    if (launch_ready && !launch_low_expected)
      model.check_launch_room();
    if (launch_ready && launch_low_expected)
      report("launch_ready high while launches must be stopped");
    if (launch_presenting && launch_ready) begin
      admitted = model.launch(int'(launch_wave), int'(launch_tile), int'(launch_seq), int'(launch_quads),
                              int'(launch_array));
      if (admitted) begin
        if (tag_done_cycle[launch_wave] == cycle - 1)
          reuse_next_cycle++;
        take_tag(int'(launch_wave));
        launches_admitted[launch_tile[1:0]]++;
        next_seq[int'(launch_tile)] = (int'(launch_seq) + 1) & 16'hffff;
      end
      else if (launch_pool_tag)
        give_tag(int'(launch_wave));
      if (launch_current.label != 0) begin
        label_tag[launch_current.label] = int'(launch_wave);
        label_cycle[launch_current.label] = cycle;
      end
      schedule_exports(launch_current, int'(launch_wave), cycle);
      launch_presenting = 0;
    end
    model.snapshot_pending();
    for (int p = 0; p < 4; p++) begin
      fired[p] = port_presenting[p] && exp_ready[p];
      if (port_presenting[p] && !exp_ready[p]) begin
        wait_run[p]++;
        if (wait_run[p] > wait_max[p])
          wait_max[p] = wait_run[p];
      end
      else
        wait_run[p] = 0;
      if (fired[p]) begin
        earlier_accept_edge[p] = last_accept_edge[p];
        last_accept_edge[p] = cycle;
      end
    end
    for (int p = 0; p < 4; p++)
      if (fired[p]) begin
        contended = 0;
        for (int q = 0; q < 4; q++)
          if (q != p && last_accept_edge[q] >= cycle - 4)
            contended = 1;
        // An earlier export of the same port that may still wait for its grant is contention too.
        if (earlier_accept_edge[p] >= cycle - 4)
          contended = 1;
        slice = int'(exp_tile[p][1:0]);
        if (watch_serial >= 0 && exp_color[p][255:224] == 32'(watch_serial)) begin
          watch_accept = cycle;
          watch_head = model.slice_pending_before[slice] == 0 && rb_ready[slice] &&
                       model.outstanding.exists(int'(exp_wave[p])) &&
                       model.tile_order[int'(exp_tile[p])][0] == model.outstanding[int'(exp_wave[p])];
          watch_condition = rb_ready[slice] && model.head_condition(slice, int'(exp_wave[p]), int'(exp_tile[p]));
        end
        kind = model.export_accept(p, exp_color[p], exp_mask[p], int'(exp_wave[p]), int'(exp_tile[p]),
                                   rb_ready[slice], contended);
        if (kind == 0 && cycle >= window_from && cycle < window_to)
          window_accepts[slice]++;
        port_presenting[p] = 0;
      end
  endfunction

  // DRIVERS
  function automatic bit pick_launch(output launch_plan p, output bit pool);
    p = launch_queue[0];
    pool = 0;
    if (p.not_before > cycle + 1)
      return 0;
    if (p.tag < 0) begin
      if (free_tags.size() == 0)
        return 0;
      p.tag = reuse_newest ? free_tags.pop_back() : free_tags.pop_front();
      tag_busy[p.tag] = 1;
      pool = 1;
    end
    else if (!p.force_tag) begin
      if (tag_busy[p.tag])
        return 0;
      take_tag(p.tag);
      pool = 1;
    end
    if (p.seq < 0)
      p.seq = seq_of(p.tile);
    void'(launch_queue.pop_front());
    return 1;
  endfunction

  function automatic void drive_inputs();
    launch_plan p;
    bit pool;
    export_item item;
    if (!launch_presenting && launch_queue.size() > 0 && pick_launch(p, pool)) begin
      launch_current = p;
      launch_pool_tag = pool;
      launch_presenting = 1;
      launch_wave <= 8'(p.tag);
      launch_tile <= 14'(p.tile);
      launch_seq <= 16'(p.seq);
      launch_quads <= 5'(p.quads);
      launch_array <= 2'(p.array);
    end
    launch_valid <= launch_presenting;
    for (int port = 0; port < 4; port++) begin
      if (!port_presenting[port] && port_queue[port].size() > 0 &&
          port_queue[port][0].earliest <= cycle + 1 &&
          (port_queue[port][0].follow < 0 ||
           (watch_accept >= 0 && watch_accept + port_queue[port][0].follow <= cycle + 1))) begin
        item = port_queue[port].pop_front();
        port_presenting[port] = 1;
        exp_color[port] <= item.color;
        exp_mask[port] <= item.mask;
        exp_wave[port] <= item.wave;
        exp_tile[port] <= item.tile;
      end
      exp_valid[port] <= port_presenting[port];
    end
    for (int s = 0; s < 4; s++) begin
      if (rb_after_valid[s])
        rb_ready[s] <= rb_valid[s] && !rb_ready[s];
      else if (rb_force_low[s] || rb_low_until[s] > cycle + 1)
        rb_ready[s] <= 0;
      else if (rb_stall_percent[s] > 0)
        rb_ready[s] <= (random_range(0, 99) >= rb_stall_percent[s]);
      else
        rb_ready[s] <= 1;
    end
  endfunction

  // CORE CLOCK EDGE
  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, the run did not finish", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (!rst_n) begin
      if (!core_in_reset) begin
        // outputs at this edge were still driven from before the reset
        observe_outputs();
        flush_after_reset();
        core_in_reset = 1;
      end
      if (reset_settled && (exp_ready != 0 || launch_ready))
        report($sformatf("a port is ready while the core is in reset (exp_ready %b, launch_ready %b)",
                         exp_ready, launch_ready));
      launch_valid <= 0;
      exp_valid <= '0;
      released_edges = 0;
    end
    else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        release_check = 1;
        release_launch_edge = -1;
        foreach (release_exp_edge[p])
          release_exp_edge[p] = -1;
      end
      observe_outputs();
      observe_inputs();
      model.tick();
      if (release_check) begin
        released_edges++;
        if (launch_ready && release_launch_edge < 0)
          release_launch_edge = released_edges;
        for (int p = 0; p < 4; p++)
          if (exp_ready[p] && release_exp_edge[p] < 0)
            release_exp_edge[p] = released_edges;
        if (released_edges == 40 || (release_launch_edge > 0 && release_exp_edge[0] > 0 && release_exp_edge[1] > 0 &&
                                     release_exp_edge[2] > 0 && release_exp_edge[3] > 0)) begin
          release_check = 0;
          // Ready is high at the 4th edge after the release, so a transfer can happen there and at no
          // earlier edge.
          foreach (release_exp_edge[p])
            if (release_exp_edge[p] != 4)
              report($sformatf("exp%0d_ready first high at edge %0d after rst_n rose (edge 4)",
                               p, release_exp_edge[p]));
          if (release_launch_edge != 4)
            report($sformatf("launch_ready first high at edge %0d after rst_n rose (edge 4)",
                             release_launch_edge));
        end
      end
      if (mbist_watch) begin
        if (exp_ready == 0) begin
          own_run++;
          if (own_run == 1) begin
            own_quiet = model.quiescent();
            own_start = cycle;
          end
          if (own_run == 64) begin
            own_count++;
            if (!own_quiet)
              report("expN_ready fell for MBIST while waves were outstanding");
          end
        end
        else
          own_run = 0;
      end
      if (random_left > 0 && launch_queue.size() < 2 &&
          (shape.launch_gap == 0 || random_range(0, shape.launch_gap) == 0)) begin
        launch_queue.push_back(random_plan());
        random_left--;
      end
      drive_inputs();
    end
    while (model.messages.size() > 0)
      report(model.messages.pop_front());
  end

  // ASSERTIONS
  for (genvar s = 0; s < 4; s++) begin : rb_rules
    assert property (@(posedge clk) disable iff (!rst_n)
                     rb_valid[s] && !rb_ready[s] |=> rb_valid[s] && $stable({rb_color[s], rb_mask[s], rb_wave[s], rb_tile[s]}))
      else report($sformatf("rb%0d dropped or changed a quad before its transfer", s));
    assert property (@(posedge clk) reset_settled && !rst_n && $past(!rst_n) |-> !rb_valid[s])
      else report($sformatf("rb%0d_valid high in core reset", s));
    assert property (@(posedge clk) checks_on && rst_n |-> !$isunknown(rb_valid[s]) && !$isunknown(exp_ready[s]))
      else report($sformatf("rb%0d_valid or exp%0d_ready unknown", s, s));
    assert property (@(posedge clk) checks_on && rst_n && rb_valid[s] |->
                     !$isunknown({rb_color[s], rb_mask[s], rb_wave[s], rb_tile[s]}))
      else report($sformatf("rb%0d payload unknown while valid", s));
  end

  assert property (@(posedge clk) reset_settled && !rst_n && $past(!rst_n) |-> launch_done_valid == 0)
    else report("launch_done_valid high in core reset");
  assert property (@(posedge clk) checks_on && rst_n |-> !$isunknown({launch_ready, launch_done_valid}))
    else report("launch_ready or launch_done_valid unknown");
  assert property (@(posedge clk) checks_on && rst_n |-> !$isunknown(scan_out))
    else report("scan_out unknown");
  assert property (@(posedge clk) checks_on && !test_mode |-> scan_out == '0)
    else report("scan_out not 0 in function");
  assert property (@(posedge pclk) !presetn |-> !pready)
    else report("pready high in APB reset");
  assert property (@(posedge pclk) checks_on && presetn |-> !$isunknown(pready))
    else report("pready unknown");

  // APB MASTER
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output bit error, input bit now = 0);
    int waited;
    if (!now)
      @(posedge pclk);
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        rdata = 'x;
        error = 1;
        psel <= 0;
        penable <= 0;
        return;
      end
      // every access waits for the core side, so the first cycle of the access phase never completes it
      if (waited == 0 && pready !== 1'b0)
        report($sformatf("APB access to 0x%03h: pready %b in the first cycle of the access phase", addr, pready));
      if (pready === 1'b1)
        break;
      waited++;
      if (waited > 1000) begin
        report($sformatf("APB access to 0x%03h got no pready", addr));
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    psel <= 0;
    penable <= 0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] rdata;
    bit error;
    apb(1, addr, data, rdata, error);
    if (error !== expect_error)
      report($sformatf("APB write 0x%03h: pslverr %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, input bit expect_error = 0);
    bit error;
    apb(0, addr, 0, rdata, error);
    if (error !== expect_error)
      report($sformatf("APB read 0x%03h: pslverr %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if (rdata !== expected)
      report($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, addr, rdata, expected));
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    apb_write(REG_CTRL, value);
    model.launch_enable = value[0];
    model.count_enable = value[1];
  endtask

  task automatic check_registers(input logic [4:0] status_low = 0);
    logic [31:0] rdata;
    for (int s = 0; s < 4; s++) begin
      if (model.quads_in_open[s] == 0)
        apb_expect(REG_QUADS_IN + 12'(32 * s), model.quads_in[s], $sformatf("QUADS_IN%0d", s));
      else begin
        apb_read(REG_QUADS_IN + 12'(32 * s), rdata);
        if (!model.quads_in_allowed(s, rdata))
          report($sformatf("QUADS_IN%0d reads 0x%08h, expected 0x%08h plus up to %0d surplus exports", s, rdata,
                           model.quads_in[s], model.quads_in_open[s]));
        model.quads_in_settle(s, rdata);
      end
      apb_expect(REG_QUADS_OUT + 12'(32 * s), model.quads_out[s], $sformatf("QUADS_OUT%0d", s));
      apb_expect(REG_WAVES_RETIRED + 12'(32 * s), model.waves_retired[s], $sformatf("WAVES_RETIRED%0d", s));
      apb_expect(REG_STALL_CYCLES + 12'(32 * s), model.stall_cycles[s], $sformatf("STALL_CYCLES%0d", s));
      apb_expect(REG_DROPS + 12'(32 * s), model.drops[s], $sformatf("DROPS%0d", s));
    end
    check_error_register("ERROR");
    apb_expect(REG_STATUS, 32'(status_low), "STATUS");
    apb_expect(REG_CTRL, {30'b0, model.count_enable, model.launch_enable}, "CTRL");
    apb_expect(REG_ID, ID_VALUE, "ID");
  endtask

  // ERROR as the model allows it, with each open surplus export as surplus or drop
  task automatic check_error_register(input string what);
    logic [31:0] rdata;
    apb_read(REG_ERROR, rdata);
    if (rdata[31:5] !== '0 || !model.error_allowed(rdata[4:0]))
      report($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h%s", what, REG_ERROR, rdata, model.error_bits,
                       model.surplus_open > 0 ? $sformatf(" with %0d surplus exports as surplus or drop", model.surplus_open) : ""));
    else
      model.error_settle(rdata[4:0]);
  endtask

  task automatic clear_errors();
    apb_write(REG_ERROR, 32'h1f);
    model.clear_error_bits();
    apb_expect(REG_ERROR, 0, "ERROR after W1C");
  endtask

  // TAP MASTER
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PA_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PA_IR, EX2_IR, UPD_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  logic [3:0] tap_ir = IR_IDCODE;
  bit tap_checks = 0;

  function automatic tap_state_t tap_next(tap_state_t s, bit m);
    case (s)
      TLR: return m ? TLR : RTI;
      RTI: return m ? SEL_DR : RTI;
      SEL_DR: return m ? SEL_IR : CAP_DR;
      CAP_DR: return m ? EX1_DR : SH_DR;
      SH_DR: return m ? EX1_DR : SH_DR;
      EX1_DR: return m ? UPD_DR : PA_DR;
      PA_DR: return m ? EX2_DR : PA_DR;
      EX2_DR: return m ? UPD_DR : SH_DR;
      UPD_DR: return m ? SEL_DR : RTI;
      SEL_IR: return m ? TLR : CAP_IR;
      CAP_IR: return m ? EX1_IR : SH_IR;
      SH_IR: return m ? EX1_IR : SH_IR;
      EX1_IR: return m ? UPD_IR : PA_IR;
      PA_IR: return m ? EX2_IR : PA_IR;
      EX2_IR: return m ? UPD_IR : SH_IR;
      default: return m ? SEL_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tap_state <= TLR;
    else begin
      if (tap_checks && tap_state != SH_DR && tap_state != SH_IR && tdo !== 1'b0)
        report($sformatf("tdo is %b outside Shift-IR and Shift-DR (state %s)", tdo, tap_state.name()));
      tap_state <= tap_next(tap_state, tms);
    end
  end

  task automatic tap_step(input bit m, input bit d, output logic o);
    @(negedge tck);
    tms <= m;
    tdi <= d;
    @(posedge tck);
    o = tdo;
  endtask

  task automatic tap_idle(input int count = 1);
    logic o;
    for (int i = 0; i < count; i++)
      tap_step(0, 0, o);
  endtask

  task automatic tap_scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic o;
    if (tap_state == TLR)
      tap_idle(1);
    tap_step(1, 0, o);
    tap_step(1, 0, o);
    tap_step(0, 0, o);
    tap_step(0, 0, o);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], o);
      captured[i] = o;
    end
    tap_step(1, 0, o);
    tap_step(0, 0, o);
    tap_ir = code;
  endtask

  task automatic tap_scan_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    logic o;
    captured = '0;
    if (tap_state == TLR)
      tap_idle(1);
    tap_step(1, 0, o);
    tap_step(0, 0, o);
    tap_step(0, 0, o);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], o);
      captured[i] = o;
    end
    tap_step(1, 0, o);
    tap_step(0, 0, o);
  endtask

  task automatic tap_select(input logic [3:0] code);
    logic [3:0] captured;
    if (tap_ir == code)
      return;
    tap_scan_ir(code, captured);
    if (captured !== 4'b0001)
      report($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic mbist_start(input bit value);
    logic [63:0] captured;
    tap_select(IR_MBIST_CTRL);
    tap_scan_dr(1, 64'(value), captured);
  endtask

  task automatic mbist_status(output logic [25:0] status);
    logic [63:0] captured;
    tap_select(IR_MBIST_STATUS);
    tap_scan_dr(26, 0, captured);
    status = captured[25:0];
    if ($isunknown(status))
      report($sformatf("MBIST_STATUS has unknown bits: %b", status));
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] captured;
    tap_scan_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      report($sformatf("IDCODE %s reads 0x%08h", when, captured[31:0]));
  endtask

  task automatic tap_reset_pulse(input int low_cycles);
    @(negedge tck);
    tms <= 1;
    #1;
    trst_n = 0;
    launch_low_expected = 0;
    repeat (low_cycles) @(posedge tck);
    @(negedge tck);
    #3;
    trst_n = 1;
    tap_ir = IR_IDCODE;
  endtask

  // trst_n alone brings the TAP back: tms stays low while trst_n is low, so no tck edge can walk the state
  // machine to Test-Logic-Reset, and rises only for the release. The TAP waits in Run-Test/Idle, or in
  // Shift-DR of BYPASS, when the reset comes.
  task automatic tap_reset_held(input bit from_shift);
    logic o;
    logic [3:0] captured;
    if (from_shift) begin
      tap_scan_ir(IR_BYPASS, captured);
      tap_step(1, 0, o);
      tap_step(0, 0, o);
      tap_step(0, 1, o);
      tap_step(0, 1, o);
    end
    else
      tap_idle(2);
    @(negedge tck);
    tms <= 0;
    #1;
    trst_n = 0;
    repeat (2) @(posedge tck);
    @(negedge tck);
    tms <= 1;
    #3;
    trst_n = 1;
    tap_ir = IR_IDCODE;
    tap_step(1, 0, o);
    tap_idle(1);
    check_idcode(from_shift ? "after a TAP reset in Shift-DR" : "after a TAP reset in Run-Test/Idle");
  endtask

  task automatic tap_basics();
    logic [3:0] captured;
    logic [63:0] dr;
    logic [25:0] status;
    tap_idle(2);
    check_idcode("after reset");
    tap_scan_ir(4'b0000, captured);
    if (captured !== 4'b0001)
      report($sformatf("instruction register captured %b, expected 0001", captured));
    tap_scan_dr(8, 64'hb5, dr);
    if (dr[7:0] !== 8'h6a)
      report($sformatf("unused code 0000 does not act as BYPASS: shifted out %b", dr[7:0]));
    tap_scan_ir(IR_BYPASS, captured);
    tap_scan_dr(8, 64'hc3, dr);
    if (dr[7:0] !== 8'h86)
      report($sformatf("BYPASS shifted out %b for 11000011", dr[7:0]));
    tap_scan_ir(4'b0111, captured);
    tap_scan_dr(1, 64'h1, dr);
    if (dr[0] !== 1'b0)
      report("unused code 0111 does not capture 0");
    tap_scan_ir(IR_IDCODE, captured);
    check_idcode("selected by instruction");
    tap_select(IR_MBIST_CTRL);
    tap_scan_dr(1, 0, dr);
    if (dr[0] !== 1'b0)
      report("MBIST_CTRL.start reads 1 after reset");
    mbist_status(status);
    if (status !== '0)
      report($sformatf("MBIST_STATUS 0x%07h after reset, expected 0", status));
  endtask

  // RESETS
  task automatic core_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 0;
    repeat (low_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic power_on();
    #0.2;
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    tms = 1;
    repeat (4) @(posedge clk);
    reset_settled = 1;
    repeat (2) @(posedge clk);
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1;
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (2) @(posedge pclk);
    checks_on = 1;
    tap_checks = 1;
    wait_cycles(8);
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_idle();
    if (launch_queue.size() > 0 || launch_presenting)
      return 0;
    for (int p = 0; p < 4; p++)
      if (port_queue[p].size() > 0 || port_presenting[p])
        return 0;
    return model.quiescent();
  endfunction

  task automatic wait_quiet(input int limit = 20000, input string what = "traffic");
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report($sformatf("%s did not drain within %0d cycles", what, limit));
        return;
      end
    end
    wait_cycles(12);
  endtask

  task automatic wait_label(input int label, input int limit = 5000);
    int waited;
    waited = 0;
    while (!label_tag.exists(label)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report($sformatf("launch %0d was not taken within %0d cycles", label, limit));
        return;
      end
    end
  endtask

  // RANDOM TRAFFIC
  typedef struct {
    int min_quads;
    int max_quads;
    int tiles_per_slice;
    int max_delay;
    int max_gap;
    int merge_percent;
    int launch_gap;
  } traffic_shape;

  traffic_shape shape;
  int random_left = 0;
  int random_tiles[16];

  function automatic void random_tiles_new();
    for (int i = 0; i < 16; i++)
      random_tiles[i] = fresh_tile(i % 4);
  endfunction

  function automatic launch_plan random_plan();
    launch_plan p;
    int tile;
    tile = random_tiles[random_range(0, 4 * shape.tiles_per_slice - 1)];
    p = plan(tile, random_range(shape.min_quads, shape.max_quads), random_range(0, 3),
             random_range(0, shape.max_delay));
    p.gap = (random_range(0, 3) == 0) ? random_range(0, shape.max_gap) : 0;
    p.merge = random_range(0, 99) < shape.merge_percent;
    return p;
  endfunction

  task automatic random_traffic(input int waves, input int min_quads, input int max_quads, input int max_delay);
    shape.min_quads = min_quads;
    shape.max_quads = max_quads;
    shape.tiles_per_slice = 4;
    shape.max_delay = max_delay;
    shape.max_gap = 3;
    shape.merge_percent = 30;
    shape.launch_gap = 0;
    random_tiles_new();
    random_left = waves;
  endtask

  task automatic wait_random_done(input int limit = 40000);
    int waited;
    waited = 0;
    while (random_left > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_quiet(limit, "random traffic");
  endtask

  // FIGURES
  function automatic void print_head_latency();
    if (model.head_samples == 0)
      report("no export qualified for the head latency figure");
    $display("head latency: %0d samples, longest %0d cycles; %0d without contention, longest %0d",
             model.head_samples, model.head_max, model.head_uncontended_samples, model.head_max_uncontended);
    $display("FIGURE head_latency_cycles %0d", model.head_max);
  endfunction

  function automatic real window_rate(int slice);
    if (window_to <= window_from)
      return 0.0;
    if (slice < 0)
      return real'(window_transfers[0] + window_transfers[1] + window_transfers[2] + window_transfers[3]) /
             real'(window_to - window_from);
    return real'(window_transfers[slice]) / real'(window_to - window_from);
  endfunction

  // TEST: WORKLOAD
  // Ports 0 and 2 trade slices 0 and 1 every two waves, and ports 1 and 3 trade slices 2 and 3 four
  // cycles later, so that no two ports meet at a slice and no two ports of a wave table copy look up
  // a new tag in the same cycle.
  task automatic test_workload();
    localparam int WAVES_PER_PORT = 380;
    int first_slice [4] = '{0, 2, 1, 3};
    int tile_of [4][4];
    longint t0;
    launch_plan p;
    int slice;
    int epoch;
    t0 = cycle + 40;
    for (int k = 0; k < WAVES_PER_PORT; k++)
      for (int half = 0; half < 2; half++)
        for (int pair = 0; pair < 2; pair++) begin
          int port;
          port = 2 * pair + half;
          if (k % 32 == 0)
            for (int s = 0; s < 4; s++)
              tile_of[port][s] = fresh_tile(s);
          slice = first_slice[port] ^ ((k / 2) % 2);
          p = plan(tile_of[port][slice], 8, port);
          p.sched = t0 + 8 * k + 4 * half;
          p.not_before = p.sched - 48;
          launch_queue.push_back(p);
        end
    clear_window(t0 + 200, t0 + 8 * WAVES_PER_PORT - 100);
    wait_quiet(8 * WAVES_PER_PORT + 2000, "workload");
    $display("workload: %0d quads over %0d cycles, per slice %0.3f %0.3f %0.3f %0.3f, longest quad latency %0d",
             window_transfers[0] + window_transfers[1] + window_transfers[2] + window_transfers[3],
             window_to - window_from, window_rate(0), window_rate(1), window_rate(2), window_rate(3),
             model.quad_latency_max);
    $display("FIGURE quads_per_cycle %0.3f", window_rate(-1));
    if (window_rate(-1) < 3.9)
      report($sformatf("in-order workload moved %0.3f quads a cycle (at least 3.9)", window_rate(-1)));
    print_head_latency();
  endtask

  // TEST: MBIST
  // A fault sticks read bit fault_bit at 0 in every macro whose path ends in fault ("" for none).
  task automatic run_mbist(input string fault, input int fault_bit, input logic [21:0] expected,
                           input bit with_traffic);
    logic [25:0] status;
    logic [31:0] rdata;
    longint done_cycle;
    int polls;
    if (with_traffic) begin
      random_traffic(48, 8, 16, 150);
      wait_cycles(220);
      if (model.quiescent())
        report("no wave outstanding at the MBIST start request");
      note($sformatf("MBIST start with %0d waves outstanding", model.outstanding.size()));
    end
    own_count = 0;
    mbist_watch = 1;
    mbist_start(1);
    // the request crosses from tck to clk within a tck period
    repeat (2) @(posedge tck);
    launch_low_expected = 1;
    mbist_status(status);
    if (status[2] !== 1'b1 || status[0] !== 1'b0)
      report($sformatf("MBIST_STATUS 0x%07h after start, expected busy", status));
    random_left = 0;
    wait_quiet(20000, "waves outstanding at the MBIST start");
    while (own_count == 0 && cycle < watchdog_cycles) @(posedge clk);
    note($sformatf("MBIST owns the memories from cycle %0d", own_start));
    // the power window covers the March elements on every memory and ends well before the last one
    $display("FIGURE mbist_start_ns %0d", longint'($realtime));
    $display("FIGURE mbist_end_ns %0d", longint'($realtime + (MARCH_OPERATIONS - 400) * 2.0 * clk_half));
    if (fault.len() > 0) begin
      macro_fault_pkg::fault_path = fault;
      macro_fault_pkg::fault_bit = fault_bit;
    end
    apb_expect(REG_STATUS, 32'h30, "STATUS while MBIST runs");
    polls = 0;
    wait_cycles(MARCH_OPERATIONS - 300);
    do begin
      mbist_status(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 8);
    done_cycle = cycle;
    macro_fault_pkg::fault_path = "";
    note($sformatf("MBIST_STATUS 0x%07h after %0d polls", status, polls));
    if (status[0] !== 1'b1)
      report("MBIST did not finish");
    if (done_cycle - own_start < MARCH_OPERATIONS)
      report($sformatf("MBIST done %0d cycles after it took the memories, March C- needs %0d",
                       done_cycle - own_start, MARCH_OPERATIONS));
    if (status[1] !== 1'b0 || status[2] !== 1'b0)
      report($sformatf("MBIST_STATUS 0x%07h: aborted or busy with done", status));
    if (expected == '0) begin
      if (status[3] !== 1'b0 || status[25:4] !== '0)
        report($sformatf("MBIST failed on a fault-free unit: fail bits %b", status[25:4]));
    end
    else begin
      if (status[3] !== 1'b1 || status[25:4] !== expected)
        report($sformatf("MBIST fail bits %b with a fault in %s, expected %b", status[25:4], fault, expected));
    end
    apb_expect(REG_STATUS, 32'h10, "STATUS while the MBIST result is held");
    launch_low_expected = 0;
    mbist_start(0);
    mbist_status(status);
    if (status !== '0)
      report($sformatf("MBIST_STATUS 0x%07h after start was cleared, expected 0", status));
    mbist_watch = 0;
    if (own_count != 1)
      report($sformatf("MBIST took the memories %0d times", own_count));
  endtask

  task automatic test_mbist(input bit inject);
    tap_basics();
    if (inject)
      run_mbist("u_slice2.u_bank1.u_macro", 77, 22'(1 << 11), 1);
    else
      run_mbist("", 0, '0, 1);
    // Every collar must see a read bit stuck in its own macro. The fault-free run after it must clear
    // the sticky fail bits and report only its own result.
    if (inject) begin
      tap_idle(2);
      run_mbist("u_macro", 13, '1, 0);
      tap_idle(2);
      run_mbist("", 0, '0, 0);
    end
    // the wave table holds March data now, so a stray tag must still be dropped
    push_export(1, 77, fresh_tile(1));
    random_traffic(40, 1, 16, 20);
    wait_random_done();
    if (!inject)
      print_head_latency();
  endtask

  // TEST: ORDER
  // The first quads of a wave park behind an earlier wave of the tile, and the rest follows once it
  // is eligible, at a sweep of offsets.
  task automatic order_park_then_eligible(input int offset, input int slice = -1, input int kept = 0);
    int tile;
    bit drained;
    tile = fresh_tile(slice < 0 ? offset % 4 : slice);
    queue_held(1001, tile, 4, 1);
    queue_held(1002, tile, 6, 0);
    wait_label(1002);
    release_wave(1002, 0, 3);
    wait_cycles(16);
    release_wave(1001, 1);
    wait_cycles(offset);
    release_wave(1002, 0);
    if (kept == 0)
      wait_quiet(2000, "park then eligible");
    else
      wait_outstanding(kept, 2000, "park then eligible", drained);
    label_tag.delete();
  endtask

  // The case above with the parking wave in every wave slot of one slice. Held 1-quad waves of a tile of
  // their own take the slots below it, one more each round. The rest of the wave comes once its parked
  // quads have drained.
  task automatic order_park_then_eligible_slots(input int slice);
    int filler_tile;
    filler_tile = fresh_tile(slice);
    for (int fillers = 0; fillers < SLICE_WAVES - 1; fillers++) begin
      if (fillers > 0) begin
        queue_held(9300 + fillers, filler_tile, 1, slice);
        wait_label(9300 + fillers);
      end
      order_park_then_eligible(40, slice, fillers);
    end
    for (int fillers = 1; fillers < SLICE_WAVES - 1; fillers++)
      release_wave(9300 + fillers, slice);
    wait_quiet(2000, "park then eligible in every wave slot");
  endtask

  // Exports of a wave whose tag was freed by launch_done in the previous cycle, on the same port.
  task automatic order_tag_reuse_chain();
    launch_plan p;
    int reuses_before;
    reuses_before = reuse_next_cycle;
    for (int i = 0; i < 8; i++) begin
      p = plan(fresh_tile(i % 4), 2, i % 4);
      p.label = 2000 + i;
      launch_queue.push_back(p);
      wait_label(2000 + i);
      for (int round = 0; round < 3; round++) begin
        p = plan(fresh_tile((i + round + 1) % 4), 1 + (i + round) % 4, i % 4);
        p.tag = label_tag[2000 + i];
        launch_queue.push_back(p);
      end
      wait_quiet(1000, "tag reuse chain");
    end
    note($sformatf("%0d launches reused a tag in the cycle after its launch_done", reuse_next_cycle - reuses_before));
    if (reuse_next_cycle - reuses_before < 24)
      report("the tag reuse chain did not relaunch every tag in the cycle after its launch_done");
    label_tag.delete();
  endtask

  // The successor's notice reaches the slice around the cycle its predecessor retires.
  task automatic order_notice_at_retire(input int offset);
    launch_plan p;
    int tile;
    longint base;
    tile = fresh_tile(offset % 4);
    base = cycle + 4;
    p = plan(tile, 1, 2);
    p.not_before = base;
    launch_queue.push_back(p);
    p = plan(tile, 2, 2);
    p.not_before = base + offset;
    launch_queue.push_back(p);
    wait_quiet(2000, "notice at retirement");
  endtask

  // A parked wave that becomes eligible must drain while another tile streams on the slice.
  task automatic order_parked_against_stream();
    launch_plan p;
    int tile_a;
    int tile_b;
    longint eligible;
    longint parked_done;
    longint stream_last;
    int tag_first;
    int tag_parked;
    tile_a = fresh_tile(0);
    tile_b = fresh_tile(0);
    queue_held(3001, tile_a, 2, 1);
    p = plan(tile_a, 8, 0);
    p.label = 3002;
    launch_queue.push_back(p);
    wait_label(3002);
    tag_first = label_tag[3001];
    tag_parked = label_tag[3002];
    wait_cycles(30);
    for (int i = 0; i < 24; i++) begin
      p = plan(tile_b, 16, 3);
      launch_queue.push_back(p);
    end
    wait_cycles(60);
    release_wave(3001, 1);
    eligible = -1;
    parked_done = -1;
    stream_last = -1;
    while (!traffic_idle()) begin
      @(posedge clk);
      if (eligible < 0 && !model.outstanding.exists(tag_first))
        eligible = cycle;
      if (parked_done < 0 && !model.outstanding.exists(tag_parked))
        parked_done = cycle;
      if (port_presenting[3])
        stream_last = cycle;
    end
    note($sformatf("parked wave eligible at %0d, drained at %0d, stream exports until %0d",
                   eligible, parked_done, stream_last));
    // Round robin or age between the streaming queue and one parked list gives the 8 quads at
    // least every other drain slot.
    if (parked_done < 0 || eligible < 0 || parked_done - eligible > 64)
      report($sformatf("an eligible parked wave of 8 quads took %0d cycles to drain against a stream",
                       parked_done - eligible));
    label_tag.delete();
    wait_cycles(10);
  endtask

  // An eligible first quad while a launch is presented every cycle.
  task automatic order_latency_under_launches();
    launch_plan p;
    int tile;
    for (int i = 0; i < 12; i++) begin
      queue_held(4000 + i, fresh_tile(i % 4), 1, i % 4);
      if (i == 5) begin
        p = plan(fresh_tile(1), 1, 1);
        launch_queue.push_back(p);
      end
    end
    wait_label(4011);
    wait_cycles(20);
    for (int i = 0; i < 12; i++)
      release_wave(4000 + i, i % 4);
    wait_quiet(2000, "latency under launches");
    label_tag.delete();
  endtask

  // A slice that drains long parked lists while more quads park.
  task automatic order_park_and_unpark(input int slice);
    int tile_a;
    int tile_b;
    longint first_b;
    longint in_count;
    longint out_count;
    longint from;
    longint to;
    tile_a = fresh_tile(slice);
    tile_b = fresh_tile(slice);
    queue_held(5000, tile_a, 16, 0);
    for (int i = 1; i < 8; i++)
      launch_queue.push_back(plan(tile_a, 16, 0));
    queue_held(5100, tile_b, 16, 1);
    // Ports 1 and 2 take turns, so that exports of two waves meet in the crossbar while the slice stalls.
    for (int i = 1; i < 6; i++) begin
      queue_held(5100 + i, tile_b, 16, 1 + i % 2);
    end
    wait_label(5105);
    wait_quiet_ports(1500);
    note($sformatf("slice %0d holds %0d parked quads", slice, model.slice_pending[slice]));
    release_wave(5000, 0);
    wait_cycles(30);
    for (int i = 1; i < 6; i++)
      release_wave(5100 + i, 1 + i % 2);
    clear_waits();
    from = cycle + 20;
    clear_window(from, from + 100000);
    while (port_queue[1].size() > 0 || port_presenting[1] || port_queue[2].size() > 0 || port_presenting[2])
      @(posedge clk);
    to = cycle;
    window_to = to;
    note($sformatf("park and unpark on slice %0d over %0d cycles: in %0.3f, out %0.3f quads a cycle, longest input stall %0d",
                   slice, to - from, real'(window_accepts[slice]) / real'(to - from), window_rate(slice),
                   wait_max[1] > wait_max[2] ? wait_max[1] : wait_max[2]));
    if (real'(window_accepts[slice]) / real'(to - from) < 0.48 || window_rate(slice) < 0.48)
      report($sformatf("slice %0d parking and unparking at once moved less than half a quad a cycle each way", slice));
    if (wait_max[1] >= 16 || wait_max[2] >= 16)
      report($sformatf("slice %0d input stalled %0d cycles while parked lists drained", slice,
                       wait_max[1] > wait_max[2] ? wait_max[1] : wait_max[2]));
    release_wave(5100, 1);
    wait_quiet(3000, "park and unpark");
    label_tag.delete();
  endtask

  // until only the kept waves are outstanding and no quad is in the unit
  task automatic wait_outstanding(input int kept, input int limit, input string what, output bit drained);
    int waited;
    waited = 0;
    drained = 0;
    while (waited <= limit) begin
      bit busy;
      busy = launch_queue.size() > 0 || launch_presenting || model.outstanding.size() > kept ||
             model.retired_early.size() > 0;
      for (int port = 0; port < 4; port++)
        if (port_queue[port].size() > 0 || port_presenting[port])
          busy = 1;
      for (int slice = 0; slice < 4; slice++)
        if (model.slice_pending[slice] > 0)
          busy = 1;
      if (!busy) begin
        drained = 1;
        return;
      end
      @(posedge clk);
      waited++;
    end
    report($sformatf("%s did not drain within %0d cycles", what, limit));
  endtask

  task automatic wait_quiet_ports(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = 0;
      for (int p = 0; p < 4; p++)
        if (port_queue[p].size() > 0 || port_presenting[p])
          busy = 1;
      if (!busy && launch_queue.size() == 0 && !launch_presenting)
        break;
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
  endtask

  // Parked lists in the given wave slots of one slice, each behind a 1-quad wave of its tile in the lowest
  // slots, become eligible together when those waves drain. With rb_ready high the slice must then move
  // one quad a cycle until every list has drained, and the lists take turns in round robin, so a list with
  // quads left waits for at most one quad of each other list. Held waves of a tile of their own take the
  // other slots.
  task automatic order_parked_lists_rate(input int slice, input int list_slots[$]);
    launch_plan p;
    int lists;
    int filler_tile;
    int filler_count;
    launch_plan list_plans[$];
    int list_tags[$];
    int list_slot;
    bit listed;
    int tile;
    longint first;
    longint last;
    int moved;
    int idle;
    int waited;
    int list_index;
    int list_last [$];                  // the list's last quad as a count of the case's transfers
    int turn_wait;
    int turn_longest;
    lists = list_slots.size();
    filler_tile = fresh_tile(slice);
    filler_count = 0;
    list_slot = 0;

    // LAUNCHES IN SLOT ORDER
    for (int slot = 0; slot <= list_slots[lists - 1]; slot++) begin
      if (slot < lists) begin
        tile = fresh_tile(slice);
        queue_held(9500 + slot, tile, 1, slot % 4);
        p = plan(tile, 16, (slot + 1) % 4);
        p.label = 9600 + slot;
        p.hold = 1;
        list_plans.push_back(p);
      end
      else if (list_slot < lists && slot == list_slots[list_slot]) begin
        launch_queue.push_back(list_plans.pop_front());
        list_slot++;
      end
      else begin
        queue_held(9700 + filler_count, filler_tile, 1, slice);
        filler_count++;
      end
    end
    wait_launches(200);
    wait_cycles(4);
    for (int i = 0; i < lists; i++) begin
      list_tags.push_back(label_tag[9600 + i]);
      list_last.push_back(-1);
    end

    // PARK, THEN RELEASE THE FIRST WAVES TOGETHER
    for (int i = 0; i < lists; i++)
      release_wave(9600 + i, (i + 1) % 4);
    wait_quiet_ports(400);
    for (int i = 0; i < lists; i++)
      release_wave(9500 + i, i % 4);

    // DRAIN
    first = -1;
    last = -1;
    moved = 0;
    idle = 0;
    waited = 0;
    turn_longest = 0;
    while (moved < 16 * lists && waited < 2000) begin
      @(posedge clk);
      waited++;
      listed = 0;
      list_index = -1;
      foreach (list_tags[i])
        if (int'(rb_wave[slice]) == list_tags[i]) begin
          listed = 1;
          list_index = i;
        end
      if (rb_valid[slice] && rb_ready[slice] && listed) begin
        if (first < 0)
          first = cycle;
        last = cycle;
        // quads of the other lists since this list's last one, or since the first quad of the case
        turn_wait = moved - list_last[list_index] - 1;
        if (turn_wait > turn_longest)
          turn_longest = turn_wait;
        if (turn_wait > lists - 1)
          report($sformatf("parked lists rate: a list of wave %0d on rb%0d waited %0d quads of other lists (round robin over %0d lists)",
                           list_tags[list_index], slice, turn_wait, lists));
        list_last[list_index] = moved;
        moved++;
      end
      else if (first >= 0) begin
        idle++;
      end
      if (!rb_ready[slice])
        report($sformatf("parked lists rate: rb%0d_ready fell during the case", slice));
    end
    note($sformatf("RATE %0d parked lists of slice %0d in slots %p: %0d quads from edge %0d to %0d, %0d idle cycles, longest turn wait %0d",
                   lists, slice, list_slots, moved, first, last, idle, turn_longest));
    if (moved != 16 * lists)
      report($sformatf("parked lists rate: %0d of %0d parked quads left rb%0d", moved, 16 * lists, slice));
    else if (idle > 0)
      report($sformatf("parked lists rate: rb%0d moved %0d parked quads of %0d eligible lists in %0d cycles (one a cycle)",
                       slice, moved, lists, last - first + 1));
    for (int i = 0; i < filler_count; i++)
      release_wave(9700 + i, slice);
    wait_quiet(2000, "parked lists rate");
    label_tag.delete();
  endtask

  // Two eligible waves of different tiles on one slice while rb_ready is low: the first fills the drain
  // and the streaming queue, the second streams its first quads behind it and parks the rest. Its
  // parked quads must wait for its quads still in the queue.
  task automatic order_queue_full(input int slice, input int first_quads);
    launch_plan p;
    rb_force_low[slice] = 1;
    p = plan(fresh_tile(slice), first_quads, (slice + 1) % 4);
    launch_queue.push_back(p);
    p = plan(fresh_tile(slice), 6, (slice + 2) % 4);
    launch_queue.push_back(p);
    wait_quiet_ports(300);
    rb_force_low[slice] = 0;
    wait_quiet(1000, "queue full");
  endtask

  // The first quads of four waves take the last entries of the streaming queue and the rest of each wave
  // parks behind them, while rb_ready is low. Each parked list must wait for its wave's quad in the queue.
  // Fillers of a tile of their own move the four waves up through the wave slots four at a time, and every
  // round moves the queue's entries by three, so each slot meets each entry.
  task automatic order_queue_tail(input int slice);
    int filler_tile;
    int fillers;
    int waited;
    filler_tile = fresh_tile(slice);
    fillers = 0;
    for (int group = 0; group < SLICE_WAVES / 4; group++) begin
      while (fillers < ((group == SLICE_WAVES / 4 - 1) ? SLICE_WAVES - 5 : 4 * group)) begin
        queue_held(9100 + fillers, filler_tile, 1, slice);
        wait_label(9100 + fillers);
        fillers++;
      end
      for (int round = 0; round < 8; round++) begin
        rb_force_low[slice] = 1;
        for (int i = 0; i < 4; i++) begin
          queue_held(9001 + i, fresh_tile(slice), 3, i);
        end
        queue_held(9000, fresh_tile(slice), 7, slice);
        wait_label(9000);
        release_wave(9000, slice);
        while (port_queue[slice].size() > 0 || port_presenting[slice])
          @(posedge clk);
        wait_cycles(2);
        for (int i = 0; i < 4; i++)
          release_wave(9001 + i, i);
        wait_cycles(16);
        rb_force_low[slice] = 0;
        waited = 0;
        while ((model.outstanding.size() > fillers || model.retired_early.size() > 0 ||
                model.slice_pending[slice] > 0) && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        for (int i = 0; i < 5; i++)
          label_tag.delete(9000 + i);
      end
    end
    for (int i = 0; i < fillers; i++)
      release_wave(9100 + i, slice);
    wait_quiet(2000, "queue tail");
    label_tag.delete();
  endtask

  // A 1-quad wave retires while its quad waits on rbN, and its tag is launched again as soon as
  // launch_done allows, on the same tile and port. Another wave launched in the cycle of the launch_done
  // takes the freed wave slot, so a stale kept record of the tag would send the new export to it. With no
  // delay both launches follow the quad's first cycle on rbN as closely as the launch port allows.
  task automatic order_stale_record(input int slice, input int delay, input bit other);
    launch_plan p;
    int tag;
    int waited;
    int tile;
    int port;
    tile = fresh_tile(slice);
    port = (slice + delay) % 4;
    rb_force_low[slice] = 1;
    p = plan(tile, 1, port);
    p.label = 8000;
    launch_queue.push_back(p);
    wait_label(8000);
    tag = label_tag[8000];
    waited = 0;
    while (!rb_valid[slice] && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (!rb_valid[slice])
      report($sformatf("the quad of wave %0d never reached rb%0d", tag, slice));
    wait_cycles(delay);
    if (other) begin
      queue_held(8001, fresh_tile(slice), 1, port);
    end
    p = plan(tile, 1, port);
    p.tag = tag;
    p.label = 8002;
    launch_queue.push_back(p);
    wait_label(8002, 200);
    wait_cycles(8);
    rb_force_low[slice] = 0;
    if (other)
      release_wave(8001, port);
    wait_quiet(1000, "tag launched again with its quad on rbN");
    label_tag.delete();
  endtask

  // TEST: FULL SLICES
  int label_port[int];

  function automatic bit label_launched(int label);
    return label_tag.exists(label);
  endfunction

  // until the launch queue empties or no launch is taken for a while
  task automatic wait_launches(input int idle_limit);
    int idle;
    int outstanding;
    idle = 0;
    outstanding = model.outstanding.size();
    while ((launch_queue.size() > 0 || launch_presenting) && idle < idle_limit) begin
      @(posedge clk);
      if (model.outstanding.size() != outstanding) begin
        outstanding = model.outstanding.size();
        idle = 0;
      end
      else
        idle++;
    end
  endtask

  task automatic wait_ports_idle(input int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 0;
      for (int p = 0; p < 4; p++)
        if (port_queue[p].size() > 0 || port_presenting[p])
          busy = 1;
      if (busy) begin
        @(posedge clk);
        waited++;
      end
    end while (busy && waited < limit);
    wait_cycles(20);
  endtask

  // held exports go to their ports as soon as their wave is launched
  task automatic release_launched(input int first, input int count, input int limit);
    int waited;
    bit left;
    waited = 0;
    do begin
      left = 0;
      for (int label = first; label < first + count; label++)
        if (label_port.exists(label)) begin
          if (label_launched(label)) begin
            release_wave(label, label_port[label]);
            label_port.delete(label);
          end
          else
            left = 1;
        end
      if (left) begin
        @(posedge clk);
        waited++;
      end
    end while (left && waited < limit);
    if (left)
      report($sformatf("waves %0d to %0d were not all launched within %0d cycles", first, first + count - 1, limit));
  endtask

  function automatic int launched_in(int first, int count);
    int n;
    n = 0;
    for (int label = first; label < first + count; label++)
      if (label_launched(label))
        n++;
    return n;
  endfunction

  // One tile takes every wave slot of the slice while rb_ready is low. The later waves export first and
  // park, one list each. The first wave then fills the drain and the streaming queue and parks its last
  // quad, and the lists drain one at a time as the tile advances.
  task automatic full_slice_chain(input int slice);
    localparam int FIRST = 7000;
    launch_plan p;
    int tile;
    int taken;
    tile = fresh_tile(slice);
    rb_force_low[slice] = 1;
    for (int i = 0; i < SLICE_WAVES; i++) begin
      p = plan(tile, i == 0 ? 12 : 3 + i % 3, (slice + i) % 4);
      p.label = FIRST + i;
      p.hold = 1;
      p.not_before = cycle + 3 * i;
      launch_queue.push_back(p);
      label_port[FIRST + i] = p.array;
    end
    wait_launches(150);
    taken = launched_in(FIRST, SLICE_WAVES);
    note($sformatf("slice %0d holds %0d waves of one tile", slice, model.slice_waves[slice]));
    if (model.slice_waves[slice] < SLICE_WAVES - 2)
      report($sformatf("slice %0d took only %0d waves with its rb_ready low, the case needs %0d",
                       slice, model.slice_waves[slice], SLICE_WAVES - 2));
    for (int i = taken - 1; i >= 1; i--) begin
      release_wave(FIRST + i, label_port[FIRST + i]);
      label_port.delete(FIRST + i);
    end
    wait_ports_idle(3000);
    release_wave(FIRST, label_port[FIRST]);
    label_port.delete(FIRST);
    wait_ports_idle(300);
    rb_force_low[slice] = 0;
    release_launched(FIRST, SLICE_WAVES, 4000);
    wait_quiet(4000, "one tile in every wave slot");
    label_tag.delete();
  endtask

  // Twenty tiles fill the wave slots in random order while rb_ready is low, their exports come in random
  // wave order, and then the slice drains with stalls while new waves take the slots that retire.
  task automatic full_slice_tiles(input int slice);
    localparam int FIRST = 7100;
    localparam int TILES = 20;
    launch_plan p;
    int tiles [TILES];
    int order [$];
    int taken;
    for (int t = 0; t < TILES; t++)
      tiles[t] = fresh_tile(slice);
    rb_force_low[slice] = 1;
    for (int i = 0; i < SLICE_WAVES; i++) begin
      p = plan(tiles[random_range(0, TILES - 1)], random_range(1, 5), random_range(0, 3));
      p.label = FIRST + i;
      p.hold = 1;
      p.not_before = cycle + 2 * i;
      launch_queue.push_back(p);
      label_port[FIRST + i] = p.array;
    end
    wait_launches(150);
    taken = launched_in(FIRST, SLICE_WAVES);
    note($sformatf("slice %0d holds %0d waves of %0d tiles", slice, model.slice_waves[slice], TILES));
    if (model.slice_waves[slice] < SLICE_WAVES - 2)
      report($sformatf("slice %0d took only %0d waves with its rb_ready low, the case needs %0d",
                       slice, model.slice_waves[slice], SLICE_WAVES - 2));
    for (int i = 0; i < SLICE_WAVES; i++)
      if (label_launched(FIRST + i))
        order.push_back(FIRST + i);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      release_wave(order[i], label_port[order[i]]);
      label_port.delete(order[i]);
    end
    wait_ports_idle(3000);
    rb_stall_percent[slice] = 30;
    rb_force_low[slice] = 0;
    for (int i = 0; i < 60; i++) begin
      p = plan(tiles[random_range(0, TILES - 1)], random_range(1, 6), random_range(0, 3), random_range(0, 30));
      p.gap = random_range(0, 1);
      launch_queue.push_back(p);
    end
    release_launched(FIRST, SLICE_WAVES, 4000);
    wait_quiet(6000, "twenty tiles in every wave slot");
    rb_stall_percent[slice] = 0;
    label_tag.delete();
  endtask

  // Every quad slot of the slice is taken at once. A 1-quad wave heads one tile, and 16 more waves with
  // 255 quads between them park behind it, so that no quad is read out and the head's quad takes the
  // last free slot. Two rounds, so that every slot has been freed once before the second one needs it.
  task automatic full_slice_quads(input int slice);
    localparam int FIRST = 7200;
    launch_plan p;
    int tile;
    for (int round = 0; round < 2; round++) begin
      tile = fresh_tile(slice);
      queue_held(FIRST, tile, 1, slice);
      for (int i = 1; i <= 16; i++) begin
        p = plan(tile, i == 1 ? 15 : 16, (slice + i) % 4);
        p.not_before = cycle + 4 * i;
        launch_queue.push_back(p);
      end
      wait_launches(150);
      wait_ports_idle(1500);
      note($sformatf("slice %0d has %0d quads reserved and %0d parked", slice, model.slice_reserved[slice],
                     model.slice_pending[slice]));
      if (model.slice_reserved[slice] != SLICE_QUADS || model.slice_pending[slice] != SLICE_QUADS - 1)
        report($sformatf("slice %0d: the case needs every quad slot reserved and all but one parked", slice));
      release_wave(FIRST, slice);
      wait_quiet(3000, "every quad slot taken");
      label_tag.delete();
    end
  endtask

  // Every tile entry is freed by the retirement of a lone wave of its tile, and with fillers of a tile of
  // their own below them the waves sit in the upper wave slots. The tiles then come back one wave at a
  // time, and each such wave is the oldest of its tile, so it must drain without waiting.
  task automatic tile_entries_again(input int slice, input int fillers);
    localparam int FIRST = 7500;
    int tiles [$];
    int count;
    int filler_tile;
    bit drained;
    count = fillers > 0 ? 27 : 28;
    filler_tile = fresh_tile(slice);
    for (int i = 0; i < fillers; i++) begin
      queue_held(FIRST + 100 + i, filler_tile, 1, slice);
    end
    for (int t = 0; t < count; t++) begin
      tiles.push_back(fresh_tile(slice));
      queue_held(FIRST + t, tiles[t], 1 + t % 3, (slice + t) % 4);
    end
    wait_label(FIRST + count - 1);
    note($sformatf("slice %0d holds %0d waves of %0d tiles", slice, model.slice_waves[slice], count + (fillers > 0)));
    for (int t = 0; t < count; t++)
      release_wave(FIRST + t, (slice + t) % 4);
    wait_outstanding(fillers, 2000, "lone waves of every tile entry", drained);

    // AGAIN, ONE WAVE AT A TIME
    foreach (tiles[t]) begin
      launch_queue.push_back(plan(tiles[t], 1, (slice + t) % 4));
      wait_outstanding(fillers, 200, $sformatf("a wave of tile 0x%0h launched after the tile had drained", tiles[t]),
                       drained);
      if (!drained)
        break;
    end
    for (int i = 0; i < fillers; i++)
      release_wave(FIRST + 100 + i, slice);
    wait_quiet(2000, "tile entries taken again");
    label_tag.delete();
  endtask

  // Quads of one tile park one at a time until the quad store is nearly full, and between any two of them
  // a wave of another tile streams through the slice, so that streaming and parked quads meet at every
  // fill level. Reservations of every wave leave room for the streaming wave's launch.
  task automatic fill_levels_with_stream(input int slice);
    localparam int FIRST = 7600;
    localparam int WAVES = 15;
    int tile;
    int stream_tile;
    int parked;
    int waited;
    bit busy;
    tile = fresh_tile(slice);
    stream_tile = fresh_tile(slice);
    for (int i = 0; i < WAVES; i++) begin
      queue_held(FIRST + i, tile, i == 0 ? 1 : (i == 1 ? 15 : 16), (slice + i) % 4);
    end
    wait_label(FIRST + WAVES - 1);
    parked = 0;
    for (int i = 1; i < WAVES; i++)
      for (int q = 0; q < (i == 1 ? 15 : 16); q++) begin
        launch_queue.push_back(plan(stream_tile, 8, (slice + 2) % 4));
        waited = 0;
        do begin
          @(posedge clk);
          waited++;
          busy = launch_queue.size() > 0 || launch_presenting || model.slice_pending[slice] > parked;
          for (int port = 0; port < 4; port++)
            if (port_queue[port].size() > 0 || port_presenting[port])
              busy = 1;
        end while (busy && waited < 300);
        if (busy)
          report($sformatf("slice %0d: a streaming wave with %0d quads parked did not drain within 300 cycles",
                           slice, parked));
        release_wave(FIRST + i, (slice + i) % 4, 1);
        while (port_queue[(slice + i) % 4].size() > 0 || port_presenting[(slice + i) % 4])
          @(posedge clk);
        wait_cycles(6);
        parked++;
      end
    note($sformatf("slice %0d holds %0d parked quads, with a streaming wave between any two", slice, parked));
    release_wave(FIRST, slice);
    wait_quiet(3000, "fill levels with a stream");
    label_tag.delete();
  endtask

  task automatic full_slices();
    for (int slice = 0; slice < 4; slice++) begin
      full_slice_chain(slice);
      full_slice_tiles(slice);
      full_slice_quads(slice);
    end
  endtask

  task automatic test_order();
    int reuses;
    for (int offset = 0; offset < 10; offset++)
      order_park_then_eligible(offset);
    order_park_then_eligible_slots(3);
    reuse_newest = 1;
    order_tag_reuse_chain();
    reuse_newest = 0;
    for (int slice = 0; slice < 4; slice++)
      for (int quads = 5; quads <= 11; quads += 2)
        order_queue_full(slice, quads);
    for (int slice = 0; slice < 4; slice++)
      order_queue_tail(slice);
    reuses = reuse_next_cycle;
    for (int slice = 0; slice < 4; slice++) begin
      order_stale_record(slice, 0, 0);
      order_stale_record(slice, 0, 1);
    end
    note($sformatf("%0d tags launched again in the cycle after launch_done with their quad on rbN", reuse_next_cycle - reuses));
    if (reuse_next_cycle - reuses < 8)
      report("a tag whose quad waited on rbN was not launched again in the cycle after its launch_done");
    for (int slice = 0; slice < 4; slice++)
      for (int delay = 1; delay < 4; delay++)
        order_stale_record(slice, delay, 1);
    for (int offset = 0; offset < 16; offset++)
      order_notice_at_retire(offset);
    order_latency_under_launches();
    order_parked_against_stream();
    for (int slice = 0; slice < 4; slice++)
      order_park_and_unpark(slice);
    order_parked_lists_rate(3, '{7, 15});
    order_parked_lists_rate(1, '{2, 5});
    order_parked_lists_rate(0, '{3, 9, 30});
    order_parked_lists_rate(2, '{4, 17, 33});
    print_head_latency();
  endtask

  // Slice 0 has room for exactly three 16-quad waves, in wave slots (45 held 1-quad waves) or in quad
  // slots (13 held 16-quad waves), and nothing retires. Four 16-quad launches for slice 0 come back to
  // back. The first three must be taken and admitted, and launch_ready must be low for the fourth until
  // a wave retires. The exports of the three are held until then, so that no slot comes back early.
  task automatic admission_at_room(input bit by_quads);
    localparam int FIRST = 6200;
    int holder_tile;
    int holders;
    int taken;
    bit drained;
    holder_tile = fresh_tile(0);
    holders = by_quads ? (SLICE_QUADS - 48) / 16 : SLICE_WAVES - 3;
    for (int i = 0; i < holders; i++) begin
      queue_held(FIRST + 100 + i, holder_tile, by_quads ? 16 : 1, i % 4);
      label_port[FIRST + 100 + i] = i % 4;
    end
    wait_label(FIRST + 100 + holders - 1);
    wait_cycles(8);
    if (model.slice_waves[0] != holders || model.slice_reserved[0] != (by_quads ? SLICE_QUADS - 48 : holders))
      report($sformatf("room edge: slice 0 holds %0d waves and %0d reserved quads, the case needs %0d waves",
                       model.slice_waves[0], model.slice_reserved[0], holders));
    for (int i = 0; i < 4; i++) begin
      queue_held(FIRST + i, fresh_tile(0), 16, i);
      label_port[FIRST + i] = i;
    end
    wait_cycles(60);
    taken = launched_in(FIRST, 4);
    note($sformatf("ROOM %s: slice 0 took %0d of four back-to-back 16-quad launches with room for three",
                   by_quads ? "48 unreserved quad slots" : "3 free wave slots", taken));
    if (taken != 3 || !label_launched(FIRST + 2) || !launch_presenting)
      report($sformatf("room edge (%s): %0d of four launches taken while three fit and nothing retired (three, then launch_ready low)",
                       by_quads ? "quad slots" : "wave slots", taken));

    // Each taken wave must drain all its quads, and the fourth goes in once the first retires.
    for (int i = 0; i < 3; i++)
      if (label_launched(FIRST + i)) begin
        release_wave(FIRST + i, label_port[FIRST + i]);
        label_port.delete(FIRST + i);
      end
    release_launched(FIRST, 4, 400);
    wait_outstanding(holders, 1000, "launches taken at the edge of room", drained);
    release_launched(FIRST + 100, holders, 10);
    wait_quiet(3000, "room edge holders");
    label_tag.delete();
  endtask

  // Ports 0 and 1 present exports of tags with no admitted wave in every cycle, so that wave table copy 0
  // looks up in every cycle and its write buffer cannot drain. Four launches for array 0 come back to back
  // meanwhile. Three records fit in the buffer, so launch_ready must hold the fourth off while the stream
  // lasts, and the waves' exports on port 0 after the stream must find every record. A lost record drops
  // the exports of slice 0, which the register check counts.
  task automatic admission_buffer_full();
    localparam int FIRST = 6210;
    localparam int STREAM = 90;
    launch_plan p;
    int stray_tags [$];
    int stray_tiles [3];
    int taken;
    for (int i = 0; i < 6; i++) begin
      stray_tags.push_back(free_tags.pop_back());
      tag_busy[stray_tags[i]] = 1;
    end
    for (int s = 1; s < 4; s++)
      stray_tiles[s - 1] = fresh_tile(s);
    for (int i = 0; i < STREAM; i++)
      push_export(i % 2, stray_tags[i % 6], stray_tiles[i % 3]);
    while (!port_presenting[1])
      @(posedge clk);
    wait_cycles(6);
    for (int i = 0; i < 4; i++) begin
      p = plan(fresh_tile(0), 6, 0);
      p.label = FIRST + i;
      launch_queue.push_back(p);
    end
    while (port_queue[1].size() > 0)
      @(posedge clk);
    taken = launched_in(FIRST, 4);
    note($sformatf("ROOM wave table buffer: %0d of four launches for array 0 taken while ports 0 and 1 looked up stray tags",
                   taken));
    if (taken > 3)
      report($sformatf("room edge (write buffer): %0d launches for array 0 taken while copy 0 looked up in every cycle (three records fit)",
                       taken));
    wait_label(FIRST + 3, 200);
    wait_quiet(2000, "launches against a full write buffer");
    // DROPS of slice 0 stays at the model's count only if every record was found
    foreach (stray_tags[i])
      give_tag(stray_tags[i]);
    check_registers();
    label_tag.delete();
  endtask

  // A render backend that raises rbN_ready only in the cycle after it sees rbN_valid, and lowers it after
  // each transfer. The idle slice must still present an eligible quad on rbN, since the drain output
  // register also loads while empty, within the head latency limit of its acceptance, and the transfer
  // follows one edge after. Then random traffic on four such backends.
  task automatic ready_after_valid();
    localparam int FIRST = 6220;
    int port;
    int waited;
    for (int slice = 0; slice < 4; slice++) begin
      rb_after_valid[slice] = 1;
      port = (slice + 1) % 4;
      queue_held(FIRST + slice, fresh_tile(slice), 5, port);
      wait_label(FIRST + slice);
      wait_cycles(4);
      watch_accept = -1;
      watch_present = -1;
      watch_transfer = -1;
      watch_serial = longint'(held_items[FIRST + slice][0].color[255:224]);
      release_wave(FIRST + slice, port);
      waited = 0;
      while (watch_transfer < 0 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      note($sformatf("READY AFTER VALID rb%0d: accepted at edge %0d, first on rb%0d at %0d, transferred at %0d",
                     slice, watch_accept, slice, watch_present, watch_transfer));
      if (watch_accept < 0 || watch_present < 0)
        report($sformatf("ready after valid: rb%0d_valid never rose for an eligible quad while rb%0d_ready was low",
                         slice, slice));
      else if (watch_present - watch_accept > 12)
        report($sformatf("ready after valid: the eligible quad reached rb%0d_valid %0d cycles after its acceptance (limit 12)",
                         slice, watch_present - watch_accept));
      else if (watch_transfer != watch_present + 1)
        report($sformatf("ready after valid: rb%0d transferred at edge %0d for a quad presented at %0d",
                         slice, watch_transfer, watch_present));
      watch_serial = -1;
      wait_quiet(500, "a backend that waits for valid");
    end
    random_traffic(80, 1, 16, 20);
    wait_random_done();
    for (int slice = 0; slice < 4; slice++)
      rb_after_valid[slice] = 0;
    label_tag.delete();
  endtask

  // TEST: BACK-PRESSURE
  task automatic freeze_and_fill(input int slice_mask, input int quads, input int tiles, input int waves,
                                 input int limit, input string what);
    int admitted [4];
    int tile_list [40];
    launch_plan p;
    for (int i = 0; i < tiles; i++)
      tile_list[i] = -1;
    for (int s = 0; s < 4; s++) begin
      rb_force_low[s] = slice_mask[s];
      launches_admitted[s] = 0;
    end
    for (int i = 0; i < waves; i++) begin
      int slice;
      do slice = random_range(0, 3); while (!slice_mask[slice]);
      if (tiles >= 40 || tile_list[i % tiles] < 0 || (tile_list[i % tiles] & 3) != slice) begin
        if (tiles < 40)
          tile_list[i % tiles] = fresh_tile(slice);
        p = plan(tiles < 40 ? tile_list[i % tiles] : fresh_tile(slice), quads, random_range(0, 3));
      end
      else
        p = plan(tile_list[i % tiles], quads, random_range(0, 3));
      launch_queue.push_back(p);
    end
    wait_cycles(300);
    for (int s = 0; s < 4; s++)
      if (slice_mask[s]) begin
        note($sformatf("%s: slice %0d took %0d waves while its rb_ready was low (at most %0d)",
                       what, s, launches_admitted[s], limit));
        if (launches_admitted[s] > limit)
          report($sformatf("%s: slice %0d took %0d waves, more than its room for %0d", what, s,
                           launches_admitted[s], limit));
      end
    for (int s = 0; s < 4; s++)
      rb_force_low[s] = 0;
    wait_quiet(6000, what);
  endtask

  task automatic test_backpressure();
    // tile entries taken for the first time since the reset, then again
    tile_entries_again(2, 0);
    tile_entries_again(2, SLICE_WAVES - 27);
    // eligible traffic on every slice while the render backends stop for 300 cycles
    random_traffic(100, 4, 16, 10);
    wait_cycles(100);
    for (int s = 0; s < 4; s++)
      rb_low_until[s] = cycle + 300;
    wait_random_done();
    // launches every cycle against full slices
    freeze_and_fill(4'b1111, 16, 40, 90, 16, "16-quad waves");
    freeze_and_fill(4'b0001, 4, 4, 80, 61, "4-quad waves");
    // 32 tile entries, and waves retired by quads read out ahead of rb2
    freeze_and_fill(4'b0100, 1, 40, 40, 32 + DRAIN_HELD, "one wave a tile");
    full_slices();
    fill_levels_with_stream(1);
    admission_at_room(0);
    admission_at_room(1);
    admission_buffer_full();
    ready_after_valid();
    // parked first quads with random stalls
    for (int s = 0; s < 4; s++)
      rb_stall_percent[s] = 50;
    for (int offset = 0; offset < 8; offset++)
      order_park_then_eligible(offset);
    random_traffic(150, 1, 16, 40);
    wait_random_done();
    for (int s = 0; s < 4; s++)
      rb_stall_percent[s] = 0;
  endtask

  // TEST: HOTSPOT
  task automatic test_hotspot();
    launch_plan p;
    longint when;
    // bursts: several ports present the first quad of an eligible wave to one empty slice at once
    for (int burst = 0; burst < 12; burst++) begin
      int slice;
      int ports;
      slice = burst % 4;
      ports = (burst % 3 == 0) ? 4 : 2 + burst % 3;
      when = cycle + 30;
      for (int port = 0; port < ports; port++) begin
        p = plan(fresh_tile(slice), 1 + (burst + port) % 3, (port + burst) % 4);
        p.sched = when;
        launch_queue.push_back(p);
      end
      wait_quiet(1000, "hotspot burst");
    end
    // four ports on one slice for a sustained stretch
    clear_waits();
    for (int i = 0; i < 7; i++)
      for (int port = 0; port < 4; port++) begin
        p = plan(port == 0 && i == 0 ? fresh_tile(0) : fresh_tile(0), 16, port);
        p.delay = 10;
        launch_queue.push_back(p);
      end
    clear_window(cycle + 60, cycle + 360);
    wait_quiet(3000, "four ports on one slice");
    note($sformatf("four ports on slice 0: %0.3f quads a cycle, longest port wait %0d %0d %0d %0d",
                   window_rate(0), wait_max[0], wait_max[1], wait_max[2], wait_max[3]));
    if (window_rate(0) < 0.98)
      report($sformatf("slice 0 fed by four ports moved %0.3f quads a cycle", window_rate(0)));
    for (int port = 0; port < 4; port++)
      if (wait_max[port] > 4)
        report($sformatf("port %0d waited %0d cycles for a grant (three grants and one lookup at most)",
                         port, wait_max[port]));
    hotspot_third_port(0, 0, 2, 1);
    hotspot_third_port(3, 1, 2, 3);
    hotspot_rate_small_waves();
    hotspot_skid_latency();
    hotspot_parked_latency();
    print_head_latency();
  endtask

  // Launches go into the queue in order of their earliest edge, because the queue is served in order.
  function automatic void push_launch_by_time(launch_plan p);
    int position;
    position = launch_queue.size();
    while (position > 0 && launch_queue[position - 1].not_before > p.not_before)
      position--;
    launch_queue.insert(position, p);
  endfunction

  // Two ports present an export for one slice in every cycle, and a third port offers a single export
  // every 20 to 40 cycles. The slice's drain is never empty here, so the single exports do not count
  // in the head latency figure and are held to its 12-cycle bound on their own.
  task automatic hotspot_third_port(input int slice, input int stream_a, input int stream_b, input int single);
    localparam int STRETCH = 440;
    localparam int STREAM_WAVES = 18;
    launch_plan p;
    longint t0;
    longint when;
    int tile_a;
    int tile_b;
    int singles;
    int stream_gaps;
    int ready_low;
    int errors_before;
    string text;

    // STREAM WAVES
    // Each streaming port gets one 16-quad wave ahead of the one it sends, so that it never runs dry.
    t0 = cycle + 40;
    tile_a = fresh_tile(slice);
    tile_b = fresh_tile(slice);
    for (int k = 0; k < STREAM_WAVES; k++) begin
      p = plan(tile_a, 16, stream_a);
      p.not_before = cycle + 32 * (k == 0 ? 0 : k - 1);
      push_launch_by_time(p);
      p = plan(tile_b, 16, stream_b);
      p.not_before = cycle + 32 * (k == 0 ? 0 : k - 1);
      push_launch_by_time(p);
    end

    // SINGLE EXPORTS
    singles = 0;
    when = t0 + random_range(20, 40);
    while (when < t0 + STRETCH - 20) begin
      p = plan(fresh_tile(slice), 1, single);
      p.sched = when;
      p.not_before = when - 16;
      push_launch_by_time(p);
      singles++;
      when += random_range(20, 40);
    end

    // STRETCH
    errors_before = errors;
    model.clear_port_latency();
    clear_waits();
    clear_window(t0, t0 + STRETCH);
    stream_gaps = 0;
    ready_low = 0;
    while (cycle < t0)
      @(posedge clk);
    repeat (STRETCH) begin
      @(posedge clk);
      if (!exp_valid[stream_a] || !exp_valid[stream_b])
        stream_gaps++;
      if (!rb_ready[slice])
        ready_low++;
    end
    wait_quiet(3000, "third port beside two streams");

    // CHECKS
    note($sformatf("STARVE port %0d on slice %0d beside streams on ports %0d and %0d: %0d exports, longest %0d cycles from acceptance to rb%0d, longest ready wait %0d; slice rate %0.3f",
                   single, slice, stream_a, stream_b, model.port_latency_quads[single],
                   model.port_latency_max[single], slice, wait_max[single], window_rate(slice)));
    if (stream_gaps > 0)
      report($sformatf("third port phase: ports %0d and %0d left %0d cycles without an export", stream_a,
                       stream_b, stream_gaps));
    if (ready_low > 0)
      report($sformatf("third port phase: rb%0d_ready low in %0d cycles", slice, ready_low));
    if (model.port_latency_quads[single] != singles)
      report($sformatf("third port phase: %0d of %0d exports of port %0d reached rb%0d", model.port_latency_quads[single],
                       singles, single, slice));
    if (model.port_latency_late[single] > 0 || wait_max[single] > 0) begin
      text = $sformatf("port %0d starved on slice %0d by streams on ports %0d and %0d: %0d of %0d exports over 12 cycles from acceptance to rb%0d (longest %0d), exp%0d_ready low for up to %0d cycles",
                       single, slice, stream_a, stream_b, model.port_latency_late[single], singles, slice,
                       model.port_latency_max[single], single, wait_max[single]);
      report(text);
      $error("%s", text);
    end
    else if (errors > errors_before)
      $error("third port phase on slice %0d failed, see the errors above", slice);
  endtask

  // The workload pattern with 4-quad waves, which the wave table copies bound.
  task automatic hotspot_rate_small_waves();
    localparam int WAVES_PER_PORT = 150;
    int first_slice [4] = '{0, 2, 1, 3};
    int tile_of [4][4];
    longint t0;
    launch_plan p;
    t0 = cycle + 40;
    for (int k = 0; k < WAVES_PER_PORT; k++)
      for (int half = 0; half < 2; half++)
        for (int pair = 0; pair < 2; pair++) begin
          int port;
          int slice;
          port = 2 * pair + half;
          if (k == 0)
            for (int s = 0; s < 4; s++)
              tile_of[port][s] = fresh_tile(s);
          slice = first_slice[port] ^ ((k / 4) % 2);
          p = plan(tile_of[port][slice], 4, port);
          p.sched = t0 + 4 * k + 2 * half;
          p.not_before = p.sched - 48;
          launch_queue.push_back(p);
        end
    clear_window(t0 + 100, t0 + 4 * WAVES_PER_PORT - 50);
    wait_quiet(4 * WAVES_PER_PORT + 2000, "4-quad waves");
    note($sformatf("RATE 4-quad waves: %0.3f quads a cycle", window_rate(-1)));
  endtask

  // The exports follow the acceptances of the ingress proof's counterexample at 8 edges. Where the trace
  // reuses a tag on another tile, which would drop the export, a launched wave of its own stands in. Port
  // 3's export for slice 2 waits behind the other ports' exports for that slice, and meanwhile port 3 is
  // offered the first quad of an eligible wave for the idle slice 3. Later exports are offered relative to
  // that acceptance, so slice 3 holds nothing else when it happens.
  task automatic hotspot_skid_latency();
    localparam int EXPORTS = 20;
    localparam int WAVES = 18;
    localparam int WATCHED = 9;
    localparam int WATCHED_STEP = 4;
    int export_port [EXPORTS] = '{0, 1, 3, 0, 1, 2, 3, 0, 2, 3, 1, 2, 0, 1, 0, 2, 1, 2, 2, 2};
    int export_slice [EXPORTS] = '{0, 1, 2, 2, 2, 0, 2, 3, 2, 3, 3, 0, 1, 3, 3, 3, 3, 1, 3, 3};
    int export_wave [EXPORTS] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 13, 16, 17, 17};
    int export_step [EXPORTS] = '{2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 5, 5, 6, 7, 8, 8, 9, 9, 10, 11};
    int wave_quads [WAVES];
    longint t0;
    export_item item;
    int latency;

    // LAUNCHES
    for (int w = 0; w < WAVES; w++)
      wave_quads[w] = 0;
    foreach (export_wave[i])
      wave_quads[export_wave[i]]++;
    for (int w = 0; w < WAVES; w++)
      foreach (export_wave[i])
        if (export_wave[i] == w) begin
          queue_held(7000 + w, fresh_tile(export_slice[i]), wave_quads[w], export_port[i]);
          break;
        end
    wait_label(7000 + WAVES - 1);
    wait_quiet_ports(200);

    // EXPORTS
    t0 = cycle + 10;
    foreach (export_wave[i]) begin
      item = held_items[7000 + export_wave[i]].pop_front();
      if (export_step[i] <= WATCHED_STEP) begin
        item.earliest = t0 + export_step[i];
      end
      else begin
        item.earliest = 0;
        item.follow = export_step[i] - WATCHED_STEP;
      end
      if (i == WATCHED)
        watch_serial = longint'(item.color[255:224]);
      port_queue[export_port[i]].push_back(item);
    end
    wait_quiet(2000, "skid latency");

    // CHECKS
    if (watch_accept < 0 || watch_transfer < 0) begin
      report("skid latency: the watched export on port 3 was not accepted or never left rb3");
    end
    else begin
      latency = int'(watch_transfer - watch_accept);
      note($sformatf("skid latency: port 3 accepted the watched export at edge %0d, rb3 transferred it at %0d, %0d cycles",
                     watch_accept, watch_transfer, latency));
      // Every export that meets the condition is held to the limit by the head latency check, so a design
      // that accepts the watched export later, behind another quad for slice 3, is judged there.
      if (!watch_head)
        note("skid latency: the watched export did not meet the head latency condition at its acceptance");
      else if (latency > 12)
        report($sformatf("skid latency: head latency %0d cycles for the export accepted while its port's earlier export waited (limit 12)",
                         latency));
    end
    watch_serial = -1;
    label_tag.delete();
    print_head_latency();
  endtask

  // Ports 1 and 2 send the quads of two 16-quad waves that wait behind a held first wave of their tiles,
  // so they park in slice 0, and offset cycles after they start port 3 presents the first quad of an
  // eligible wave for slice 0. No quad of an eligible wave is in slice 0 then, so that quad meets the head
  // latency condition and must leave rb0 within 12 cycles. In the walking variant an eligible wave's
  // parked list drains at the same time, the condition does not hold, and the figure is only recorded.
  int parked_inputs_longest = 0;

  task automatic hotspot_parked_inputs(input int offset, input bit walking);
    localparam int FIRST = 6230;
    int tile_b;
    int tile_c;
    int tile_a;
    int head_a;
    int latency;
    int waited;
    tile_b = fresh_tile(0);
    tile_c = fresh_tile(0);
    tile_a = fresh_tile(0);
    queue_held(FIRST, tile_b, 1, 1);
    queue_held(FIRST + 1, tile_c, 1, 2);
    queue_held(FIRST + 2, tile_b, 16, 1);
    queue_held(FIRST + 3, tile_c, 16, 2);
    queue_held(FIRST + 4, fresh_tile(0), 2, 3);
    if (walking) begin
      queue_held(FIRST + 5, tile_a, 1, 0);
      queue_held(FIRST + 6, tile_a, 16, 0);
    end
    wait_label(walking ? FIRST + 6 : FIRST + 4);
    wait_quiet_ports(200);

    // the eligible list starts to walk just before the parking quads come
    if (walking) begin
      release_wave(FIRST + 6, 0);
      wait_quiet_ports(200);
      head_a = label_tag[FIRST + 5];
      release_wave(FIRST + 5, 0);
      waited = 0;
      while (model.outstanding.exists(head_a) && waited < 100) begin
        @(posedge clk);
        waited++;
      end
    end
    release_wave(FIRST + 2, 1);
    release_wave(FIRST + 3, 2);
    wait_cycles(offset);
    watch_accept = -1;
    watch_transfer = -1;
    watch_condition = 0;
    watch_serial = longint'(held_items[FIRST + 4][0].color[255:224]);
    release_wave(FIRST + 4, 3);
    waited = 0;
    while (watch_transfer < 0 && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    latency = int'(watch_transfer - watch_accept);
    note($sformatf("HEAD beside parking quads%s, offset %0d: accepted at edge %0d, rb0 at %0d, %0d cycles, condition %0s",
                   walking ? " and a walking list" : "", offset, watch_accept, watch_transfer, latency,
                   watch_condition ? "met" : "not met"));
    if (watch_accept < 0 || watch_transfer < 0)
      report($sformatf("head beside parking quads: the eligible export on port 3 (offset %0d) never left rb0", offset));
    else if (!walking) begin
      if (!watch_condition)
        report($sformatf("head beside parking quads: the export at offset %0d did not meet the head latency condition, the case needs it",
                         offset));
      else if (latency > 12)
        report($sformatf("head beside parking quads: head latency %0d cycles at offset %0d (limit 12)", latency, offset));
      if (latency > parked_inputs_longest)
        parked_inputs_longest = latency;
    end
    watch_serial = -1;
    release_wave(FIRST, 1);
    release_wave(FIRST + 1, 2);
    wait_quiet(2000, "head beside parking quads");
    label_tag.delete();
  endtask

  task automatic hotspot_parked_latency();
    int offsets [8] = '{0, 1, 2, 3, 5, 8, 13, 20};
    foreach (offsets[i])
      hotspot_parked_inputs(offsets[i], 0);
    note($sformatf("HEAD beside parking quads: longest %0d cycles over %0d offsets", parked_inputs_longest, 8));
    for (int offset = 0; offset <= 12; offset += 4)
      hotspot_parked_inputs(offset, 1);
  endtask

  // TEST: LONG SHADER LATENCY
  task automatic test_lifetime();
    localparam int LATENCY = 400;
    real rate;
    real bound;
    real residency;
    random_tiles_new();
    shape.min_quads = 16;
    shape.max_quads = 16;
    shape.tiles_per_slice = 4;
    shape.max_delay = 0;
    shape.max_gap = 0;
    shape.merge_percent = 0;
    shape.launch_gap = 0;
    for (int i = 0; i < 220; i++) begin
      launch_plan p;
      p = plan(random_tiles[i % 16], 16, i % 4, LATENCY);
      launch_queue.push_back(p);
    end
    wait_cycles(LATENCY + 100);
    model.clear_stats();
    clear_window(cycle, cycle + 800);
    wait_cycles(800);
    rate = window_rate(-1) / 4.0;
    residency = model.residency_sum / real'(model.residency_quads);
    bound = 256.0 / (model.lifetime_sum / real'(model.lifetime_waves));
    note($sformatf("RATE shader latency %0d: %0.3f quads a cycle per slice, bound 256/lifetime %0.3f (lifetime %0.1f, quad residency %0.1f)",
                   LATENCY, rate, bound, model.lifetime_sum / real'(model.lifetime_waves), residency));
    wait_quiet(8000, "long shader latency");
    print_head_latency();
  endtask

  // TEST: ERROR INJECTION
  task automatic expect_errors(input logic [4:0] bits, input string what);
    logic [31:0] rdata;
    if (!model.error_allowed(bits))
      report($sformatf("%s: the model expects ERROR 0x%02h, the case was built for 0x%02h", what, model.error_bits, bits));
    apb_read(REG_ERROR, rdata);
    if (rdata !== 32'(bits))
      report($sformatf("%s: ERROR reads 0x%02h, expected 0x%02h", what, rdata, bits));
    model.error_settle(bits);
  endtask

  // Wave T (tag 7, 4 quads) holds a wave slot of slice 0 with every lower slot busy, and port 0 sends its
  // four quads and a fifth export. Slice 0 takes quads slowly then, because waves that wait behind held
  // first waves of their tiles park their quads from ports 1 to parkers while three eligible lists walk.
  // When T retires, wave U of a new tag and tile is launched in the cycle after launch_done and takes T's
  // slot. U must leave rb0 with its own four quads, and the fifth export of T must be discarded, as
  // surplus or as a drop. T's exports start offset cycles after the parking quads, and the fifth follows
  // the fourth by delay cycles, so that over the sweep it is granted just before T's record is cleared
  // and still waits in the lane when U's notice goes out.
  task automatic surplus_slot_reuse(input int parkers, input int offset, input int delay);
    localparam int lists = 3;
    localparam int FIRST = 6100;
    localparam int T_TAG = 7;
    launch_plan p;
    int tiles [3];
    int tile_a;
    int tag_u;
    int tile_u;
    int u_quads;
    int u_other;
    int waited;
    longint done_at;
    longint fourth_at;
    logic [31:0] rdata;
    int drops_before;
    if (model.slice_waves[0] != 0)
      report($sformatf("surplus across slot reuse: slice 0 holds %0d waves at the start, the case needs none",
                       model.slice_waves[0]));
    drops_before = model.drops[0];

    // LAUNCHES IN SLOT ORDER
    for (int i = 0; i < 3; i++) begin
      tiles[i] = fresh_tile(0);
      queue_held(FIRST + i, tiles[i], 1, i + 1);
    end
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 3; i++) begin
        queue_held(FIRST + 30 + 3 * j + i, tiles[i], 16, i + 1);
      end
    p = plan(fresh_tile(0), 4, 0);
    p.tag = T_TAG;
    p.exports = 5;
    p.label = FIRST + 6;
    p.hold = 1;
    launch_queue.push_back(p);
    for (int k = 0; k < lists; k++) begin
      tile_a = fresh_tile(0);
      queue_held(FIRST + 10 + k, tile_a, 1, 3);
      queue_held(FIRST + 13 + k, tile_a, 16, 1 + k % 3);
    end
    wait_label(FIRST + 13 + lists - 1);
    wait_quiet_ports(200);
    for (int k = 0; k < lists; k++)
      release_wave(FIRST + 13 + k, 1 + k);
    wait_quiet_ports(200);

    // U goes in the cycle after T's launch_done
    tile_u = fresh_tile(0);
    relaunch_plan = plan(tile_u, 4, 0);
    relaunch_plan.label = FIRST + 9;
    relaunch_after_tag = T_TAG;
    banned_serial = longint'(held_items[FIRST + 6][4].color[255:224]);

    // WALK, PARKING QUADS AND T
    for (int k = 0; k < lists; k++)
      release_wave(FIRST + 10 + k, 3);
    waited = 0;
    while (model.outstanding.exists(label_tag[FIRST + 10 + lists - 1]) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < parkers; i++)
        release_wave(FIRST + 30 + 3 * j + i, i + 1);
    wait_cycles(offset);
    release_wave(FIRST + 6, 0, 4);
    while (port_queue[0].size() > 0 || port_presenting[0])
      @(posedge clk);
    fourth_at = cycle;
    wait_cycles(delay);
    watch_accept = -1;
    watch_serial = banned_serial;
    release_wave(FIRST + 6, 0);

    // U ON RB0
    u_quads = 0;
    u_other = 0;
    waited = 0;
    tag_u = -1;
    done_at = -1;
    while (done_at < 0 && waited < 600) begin
      @(posedge clk);
      waited++;
      if (tag_u < 0 && label_tag.exists(FIRST + 9))
        tag_u = label_tag[FIRST + 9];
      if (tag_u >= 0 && rb_valid[0] && rb_ready[0] && int'(rb_wave[0]) == tag_u) begin
        if (int'(rb_tile[0]) == tile_u)
          u_quads++;
        else
          u_other++;
      end
      if (tag_u >= 0 && launch_done_valid[0] && int'(launch_done_wave[7:0]) == tag_u)
        done_at = cycle;
    end
    // the last quad of U may still wait on rb0 after launch_done
    while (rb_valid[0] && int'(rb_wave[0]) == tag_u && waited < 700) begin
      @(posedge clk);
      waited++;
      if (rb_valid[0] && rb_ready[0] && int'(rb_wave[0]) == tag_u)
        u_quads++;
    end
    note($sformatf("SURPLUS ports %0d offset %0d delay %0d: fourth export of T taken by edge %0d, fifth at %0d, launch_done of T at %0d, U (tag %0d) taken at %0d, its launch_done at %0d, %0d quads of U on rb0",
                   parkers, offset, delay, fourth_at, watch_accept, tag_done_cycle[T_TAG], tag_u,
                   label_cycle.exists(FIRST + 9) ? label_cycle[FIRST + 9] : -1,
                   done_at, u_quads));
    if (relaunch_after_tag >= 0 || tag_u < 0)
      report($sformatf("surplus across slot reuse (ports %0d offset %0d delay %0d): U was not launched after T's launch_done", parkers, offset, delay));
    else if (label_cycle[FIRST + 9] != tag_done_cycle[T_TAG] + 1)
      report($sformatf("surplus across slot reuse (ports %0d offset %0d delay %0d): U was taken at edge %0d, not in the cycle after T's launch_done (edge %0d)",
                       parkers, offset, delay, label_cycle[FIRST + 9], tag_done_cycle[T_TAG]));
    if (u_quads != 4 || u_other != 0)
      report($sformatf("surplus across slot reuse (ports %0d offset %0d delay %0d): wave U left rb0 with %0d quads of its tile and %0d of another (launched with 4)",
                       parkers, offset, delay, u_quads, u_other));
    relaunch_after_tag = -1;
    watch_serial = -1;
    for (int j = 0; j < 2; j++)
      for (int i = parkers; i < 3; i++)
        release_wave(FIRST + 30 + 3 * j + i, i + 1);
    for (int i = 0; i < 3; i++)
      release_wave(FIRST + i, i + 1);
    wait_quiet(2000, "surplus across slot reuse");
    banned_serial = -1;
    if (model.drops[0] - drops_before != 1)
      report($sformatf("surplus across slot reuse (ports %0d offset %0d delay %0d): the model counts %0d drops in slice 0 for one surplus export",
                       parkers, offset, delay, model.drops[0] - drops_before));
    apb_read(REG_ERROR, rdata);
    note($sformatf("SURPLUS ports %0d offset %0d delay %0d: ERROR 0x%02h (%s)", parkers, offset, delay, rdata,
                   rdata[3:2] == 2'b01 ? "drop" : rdata[3:2] == 2'b10 ? "surplus" : "other"));
    if (rdata[31:5] !== '0 || !model.error_allowed(rdata[4:0]))
      report($sformatf("surplus across slot reuse (ports %0d offset %0d delay %0d): ERROR reads 0x%08h, expected surplus or drop alone",
                       parkers, offset, delay, rdata));
    apb_expect(REG_DROPS, model.drops[0], "DROPS0 after a surplus export across slot reuse");
    clear_errors();
    label_tag.delete();
  endtask

  task automatic test_errors();
    launch_plan p;
    int tag;
    int tile;
    logic [31:0] rdata;
    bit error;
    int quads_in0;

    // launches that break the rules
    queue_held(6000, fresh_tile(2), 4, 0, 0);
    wait_label(6000);
    tag = label_tag[6000];
    wait_cycles(5);
    apb_expect(REG_STATUS, 32'h4, "STATUS with one wave outstanding in slice 2");
    p = plan(fresh_tile(1), 3, 1);
    p.tag = tag;
    p.force_tag = 1;
    p.exports = 0;
    launch_queue.push_back(p);
    p.array = 3;
    launch_queue.push_back(p);
    wait_quiet_ports(200);
    expect_errors(5'b00001, "tag reuse in both copies");
    release_wave(6000, 0);
    wait_quiet(1000, "tag reuse");
    clear_errors();

    p = plan(fresh_tile(0), 0, 0);
    p.exports = 0;
    launch_queue.push_back(p);
    p = plan(fresh_tile(1), 17, 2);
    p.exports = 0;
    launch_queue.push_back(p);
    p = plan(fresh_tile(3), 31, 3);
    p.exports = 0;
    launch_queue.push_back(p);
    wait_quiet(500, "bad quads");
    expect_errors(5'b00010, "bad quad counts");
    clear_errors();

    queue_held(6001, fresh_tile(3), 2, 2);
    wait_label(6001);
    p = plan(fresh_tile(1), 0, 2);
    p.tag = label_tag[6001];
    p.force_tag = 1;
    p.exports = 0;
    launch_queue.push_back(p);
    wait_quiet_ports(200);
    expect_errors(5'b00011, "tag reuse with a bad quad count");
    release_wave(6001, 2);
    wait_quiet(1000, "tag reuse with bad quads");
    clear_errors();

    // exports that are dropped at the ingress: unknown tag, wrong tile, other wave table copy
    push_export(0, 201, fresh_tile(1));
    tile = fresh_tile(2);
    queue_held(6002, tile, 3, 1);
    wait_label(6002);
    push_export(1, label_tag[6002], fresh_tile(3));
    push_export(3, label_tag[6002], tile);
    release_wave(6002, 1);
    wait_quiet(1000, "drops");
    expect_errors(5'b00100, "dropped exports");
    clear_errors();

    // a surplus export of a wave that waits behind an earlier wave of its tile
    tile = fresh_tile(3);
    queue_held(6003, tile, 2, 0);
    p = plan(tile, 2, 1);
    p.label = 6004;
    p.exports = 3;
    launch_queue.push_back(p);
    wait_label(6004);
    wait_quiet_ports(200);
    apb_expect(REG_STATUS, 32'h8, "STATUS with two waves outstanding in slice 3");
    release_wave(6003, 0);
    wait_quiet(1000, "surplus");
    expect_errors(5'b01000, "surplus export");
    clear_errors();

    // a surplus export still in the crossbar when its wave slot is admitted again
    for (int parkers = 1; parkers <= 3; parkers++)
      for (int delay = 5; delay <= 10; delay++)
        surplus_slot_reuse(parkers, 12, delay);

    // seq errors, and seqs that are fine
    tile = fresh_tile(0);
    p = plan(tile, 2, 2);
    p.label = 6005;
    p.hold = 1;
    p.seq = 16'hfffe;
    launch_queue.push_back(p);
    p = plan(tile, 2, 2);
    p.seq = 16'hffff;
    launch_queue.push_back(p);
    p = plan(tile, 2, 2);
    p.seq = 16'h0000;
    launch_queue.push_back(p);
    wait_quiet_ports(200);
    expect_errors(5'b00000, "seq wrapping from 0xffff to 0");
    p = plan(tile, 3, 3);
    p.seq = 16'h0005;
    launch_queue.push_back(p);
    wait_quiet_ports(200);
    expect_errors(5'b10000, "seq gap");
    release_wave(6005, 2);
    wait_quiet(1000, "seq error");
    p = plan(tile, 2, 1);
    p.seq = 16'h1234;
    launch_queue.push_back(p);
    wait_quiet(1000, "new seq on an idle tile");
    expect_errors(5'b10000, "new seq on an idle tile");
    clear_errors();
    check_registers();

    // APB: unmapped addresses, read-only registers, byte address bits
    apb(0, 12'h014, 0, rdata, error);
    if (!error) report("read of unmapped 0x014 without pslverr");
    apb(1, 12'h014, 32'hffffffff, rdata, error);
    if (!error) report("write of unmapped 0x014 without pslverr");
    apb(1, 12'h0fc, 32'h0, rdata, error);
    if (!error) report("write of unmapped 0x0fc without pslverr");
    apb(1, 12'h114, 32'h0, rdata, error);
    if (!error) report("write of unmapped 0x114 without pslverr");
    apb(0, 12'h180, 0, rdata, error);
    if (!error) report("read of unmapped 0x180 without pslverr");
    apb(1, 12'hffc, 32'h0, rdata, error);
    if (!error) report("write of unmapped 0xffc without pslverr");
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hffffffff);
    apb_write(REG_QUADS_IN + 12'h40, 32'h12345678);
    apb_write(REG_DROPS, 32'hffffffff);
    apb_expect(12'h003, ID_VALUE, "ID at byte address 3");
    apb_expect(REG_CLEAR, 0, "CLEAR");
    check_registers();

    // counters stop while count_enable is 0, and CLEAR empties them
    write_ctrl(32'h1);
    random_traffic(20, 1, 16, 10);
    push_export(2, 203, fresh_tile(1));
    wait_random_done();
    model.error_bits[2] = 1;
    check_registers();
    clear_errors();
    write_ctrl(32'h3);
    apb_write(REG_CLEAR, 32'h1);
    model.clear_counters();
    check_registers();

    // launch_enable
    write_ctrl(32'h2);
    @(posedge clk);
    launch_low_expected = 1;
    launch_queue.push_back(plan(fresh_tile(2), 2, 2));
    wait_cycles(200);
    if (!launch_presenting)
      report("a launch was taken while launch_enable was 0");
    launch_low_expected = 0;
    write_ctrl(32'h3);
    wait_quiet(1000, "launch after launch_enable");
    random_traffic(60, 1, 16, 20);
    wait_random_done();
    print_head_latency();
  endtask

  // TEST: CORE RESET
  task automatic test_reset_core();
    logic [31:0] rdata;
    logic [25:0] status;
    bit error;
    int old_tag;
    int old_tile;
    int old_port;

    // in mid-traffic, with transfers presented from the first cycle after release
    random_traffic(400, 1, 16, 30);
    wait_cycles(380);
    // every rbN holds a quad when the reset comes
    for (int s = 0; s < 4; s++)
      rb_force_low[s] = 1;
    wait_cycles(20);
    if (rb_valid != 4'hf)
      report($sformatf("rb_valid %b before the core reset, the case needs a quad on every rbN", rb_valid));
    old_tag = -1;
    foreach (model.outstanding[t]) begin
      old_tag = t;
      old_tile = model.outstanding[t].tile;
      old_port = model.outstanding[t].array;
    end
    if (old_tag < 0)
      report("no wave outstanding when the core reset came");
    note($sformatf("core reset with %0d waves outstanding", model.outstanding.size()));
    random_left = 0;
    @(negedge clk);
    rst_n = 0;
    wait_cycles(6);
    for (int s = 0; s < 4; s++)
      rb_force_low[s] = 0;
    apb(1, REG_CTRL, 32'h0, rdata, error);
    if (!error)
      report("APB write during a core reset completed without pslverr");
    apb(0, REG_ID, 0, rdata, error);
    if (!error)
      report("APB read during a core reset completed without pslverr");
    @(negedge clk);
    launch_queue.push_back(plan(fresh_tile(1), 3, 1));
    if (old_tag >= 0)
      push_export(old_port, old_tag, old_tile);
    rst_n = 1;
    wait_quiet(2000, "traffic after the core reset");
    apb_expect(REG_CTRL, 32'h3, "CTRL after a write during the core reset");
    if (old_tag >= 0)
      expect_errors(5'b00100, "export of a wave from before the core reset");
    check_registers();
    clear_errors();

    // in mid-APB access
    fork
      apb(1, REG_CTRL, 32'h0, rdata, error);
      begin
        @(posedge pclk);
        @(negedge clk);
        rst_n = 0;
        wait_cycles(30);
        @(negedge clk);
        rst_n = 1;
      end
    join
    note($sformatf("APB write with a core reset in flight: pslverr %0d", error));
    wait_cycles(300);
    apb_expect(REG_CTRL, 32'h3, "CTRL after a write cut by a core reset");
    if (!launch_ready)
      report("launch_ready low after a write cut by a core reset");

    // A completed access, or one cut by a core reset after its request went out and answered after the
    // release, then a core reset that the bridge first sees around the next access's phases.
    for (int round = 0; round < 8; round++) begin
      int offset;
      offset = round / 2;
      if (round % 2 == 0)
        apb_expect(REG_ID, ID_VALUE, "ID before a core reset");
      else begin
        fork
          apb(0, REG_ID, 0, rdata, error);
          begin
            repeat (3) @(posedge pclk);
            #1;
            rst_n = 0;
          end
        join
        if (!error && rdata !== ID_VALUE)
          report($sformatf("ID read cut by a core reset returned 0x%08h without pslverr", rdata));
        wait_cycles(6);
        @(negedge clk);
        rst_n = 1;
        wait_cycles(120);
      end
      @(posedge pclk);
      #1;
      rst_n = 0;
      repeat (offset) @(posedge pclk);
      apb(0, REG_ID, 0, rdata, error);
      if (!error)
        report($sformatf("APB read during a core reset completed without pslverr (offset %0d)", offset));
      wait_cycles(4);
      @(negedge clk);
      rst_n = 1;
      wait_cycles(12);
    end
    apb_expect(REG_ID, ID_VALUE, "ID after the core resets around accesses");

    // an access in the first cycle after the core reset ends
    @(negedge clk);
    rst_n = 0;
    wait_cycles(20);
    @(posedge pclk);
    #1;
    rst_n = 1;
    apb(1, REG_CTRL, 32'h2, rdata, error, 1);
    apb_read(REG_CTRL, rdata);
    if (rdata !== (error ? 32'h3 : 32'h2))
      report($sformatf("CTRL reads 0x%0h after a write with pslverr %0d just after the core reset", rdata, error));
    write_ctrl(32'h3);
    random_traffic(40, 1, 16, 10);
    wait_random_done();

    // in mid-MBIST
    mbist_watch = 1;
    own_count = 0;
    mbist_start(1);
    repeat (2) @(posedge tck);
    launch_low_expected = 1;
    while (own_count == 0 && cycle < watchdog_cycles) @(posedge clk);
    wait_cycles(800);
    // The start request left standing is answered as aborted and not carried out, so launches
    // follow the reset rule while the host still holds start.
    @(negedge clk);
    rst_n = 0;
    launch_low_expected = 0;
    mbist_status(status);
    if (status[0] !== 1'b0)
      report($sformatf("MBIST_STATUS 0x%07h during a core reset reads done", status));
    @(negedge clk);
    launch_queue.push_back(plan(fresh_tile(3), 2, 3));
    rst_n = 1;
    own_count = 0;
    wait_cycles(400);
    mbist_status(status);
    if (status[1] !== 1'b1 || status[0] !== 1'b0)
      report($sformatf("MBIST_STATUS 0x%07h after a core reset in the run, expected aborted", status));
    if (own_count != 0)
      report("MBIST started again after the core reset");
    if (launch_presenting)
      report("a launch presented after the core reset was not taken");
    mbist_start(0);
    mbist_status(status);
    if (status !== '0)
      report($sformatf("MBIST_STATUS 0x%07h after start was cleared, expected 0", status));
    mbist_watch = 0;
    random_traffic(40, 1, 16, 10);
    wait_random_done();
    print_head_latency();
  endtask

  // TEST: APB AND TAP RESETS
  // pclk edges from the release of presetn to the end of a read presented at once
  task automatic first_access_after_presetn(input bit mode, output int edges);
    logic [31:0] rdata;
    bit error;
    longint start;
    @(negedge pclk);
    test_mode = mode;
    presetn = 0;
    repeat (5) @(posedge pclk);
    #2;
    presetn = 1;
    start = pclk_edges;
    apb(0, REG_ID, 0, rdata, error, 1);
    #1;
    edges = int'(pclk_edges - start);
    if (error || rdata !== ID_VALUE)
      report($sformatf("first access after presetn with test_mode %0d: ID 0x%0h, pslverr %0d", mode, rdata, error));
    @(negedge pclk);
    test_mode = 0;
  endtask

  task automatic test_reset_side();
    int function_edges;
    int test_edges;
    logic [31:0] rdata;
    logic [63:0] dr;
    logic [25:0] status;
    bit error;

    // presetn in mid-traffic and mid-access, then an access in the first pclk cycle after it
    random_traffic(300, 1, 16, 20);
    wait_cycles(150);
    fork
      apb(1, REG_CTRL, 32'h2, rdata, error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2;
        presetn = 0;
      end
    join
    repeat (5) @(posedge pclk);
    #2;
    presetn = 1;
    apb(0, REG_CTRL, 0, rdata, error, 1);
    if (error || (rdata !== 32'h2 && rdata !== 32'h3))
      report($sformatf("first access after presetn: CTRL 0x%0h, pslverr %0d", rdata, error));
    model.launch_enable = rdata[0];
    write_ctrl(32'h3);
    wait_random_done();
    check_registers();

    // presetn in test mode
    // test_mode takes presetn past the synchronizer's two flops, so the same first read completes two pclk
    // edges sooner than in function.
    first_access_after_presetn(0, function_edges);
    first_access_after_presetn(1, test_edges);
    note($sformatf("first read after presetn: %0d pclk edges in function, %0d with test_mode", function_edges, test_edges));
    if (test_edges != function_edges - 2)
      report($sformatf("presetn with test_mode high: first read took %0d pclk edges, %0d in function",
                       test_edges, function_edges));

    // trst_n in mid-traffic and mid-access, then a TAP access from the first tck cycle
    random_traffic(200, 1, 16, 20);
    wait_cycles(100);
    fork
      apb_expect(REG_ID, ID_VALUE, "ID read across a TAP reset");
      tap_reset_pulse(3);
    join
    tap_step(1, 0, rdata[0]);
    tap_idle(1);
    check_idcode("after the TAP reset");
    tap_reset_held(0);
    tap_reset_held(1);
    wait_random_done();

    // presetn in mid-MBIST: the run goes on
    tap_idle(2);
    fork
      run_mbist("", 0, '0, 0);
      begin
        wait_cycles(1500);
        @(negedge pclk);
        presetn = 0;
        repeat (8) @(posedge pclk);
        #2;
        presetn = 1;
      end
    join

    // trst_n in mid-MBIST: the run stops and traffic goes on
    mbist_watch = 1;
    own_count = 0;
    mbist_start(1);
    repeat (2) @(posedge tck);
    launch_low_expected = 1;
    while (own_count == 0 && cycle < watchdog_cycles) @(posedge clk);
    note($sformatf("MBIST owns the memories from cycle %0d", own_start));
    wait_cycles(600);
    note("TAP reset in the MBIST run");
    tap_reset_pulse(2);
    launch_low_expected = 0;
    tap_step(1, 0, rdata[0]);
    tap_idle(1);
    check_idcode("after the TAP reset in MBIST");
    tap_select(IR_MBIST_CTRL);
    tap_scan_dr(1, 0, dr);
    if (dr[0] !== 1'b0)
      report("MBIST_CTRL.start reads 1 after a TAP reset");
    mbist_status(status);
    if (status[0] !== 1'b0 || status[2] !== 1'b0)
      report($sformatf("MBIST_STATUS 0x%07h after a TAP reset in the run", status));
    wait_cycles(20);
    if (exp_ready != 4'hf || !launch_ready)
      report("ports not ready after a TAP reset stopped MBIST");
    mbist_watch = 0;
    random_traffic(60, 1, 16, 20);
    wait_random_done();
    print_head_latency();
  endtask

  // TEST: RANDOM
  task automatic test_random();
    int phases;
    reuse_newest = 1;
    phases = 6;
    for (int phase = 0; phase < phases; phase++) begin
      for (int s = 0; s < 4; s++)
        rb_stall_percent[s] = random_range(0, 2) == 0 ? 0 : random_range(5, 60);
      random_traffic(120, 1, 16, phase % 2 == 0 ? 8 : 60);
      shape.tiles_per_slice = 1 + phase % 4;
      shape.merge_percent = 50;
      shape.launch_gap = phase % 3;
      fork
        wait_random_done();
        begin
          wait_cycles(random_range(50, 300));
          rb_low_until[random_range(0, 3)] = cycle + random_range(20, 200);
        end
      join
    end
    for (int s = 0; s < 4; s++)
      rb_stall_percent[s] = 0;
  endtask

  // TEST: CORE RESET AT AN MBIST STATUS CAPTURE
  // A run's result is held with start set, and rst_n falls a given time before the tck edge that leaves
  // Capture-DR of MBIST_STATUS. The capture must not read done, and after the release the status must read
  // aborted until start is cleared.
  real tck_period = 0.0;

  // a March C- run up to its held result, with start left set
  task automatic mbist_held_result(input string fault, input int fault_bit, output logic [25:0] status);
    logic [63:0] captured;
    int polls;
    own_count = 0;
    mbist_watch = 1;
    mbist_start(1);
    repeat (2) @(posedge tck);
    launch_low_expected = 1;
    while (own_count == 0 && cycle < watchdog_cycles)
      @(posedge clk);
    if (fault.len() > 0) begin
      macro_fault_pkg::fault_path = fault;
      macro_fault_pkg::fault_bit = fault_bit;
    end
    wait_cycles(MARCH_OPERATIONS - 300);

    // start reads back as 1, and the scan writes 1 again
    tap_scan_dr(1, 64'h1, captured);
    if (captured[0] !== 1'b1)
      report("MBIST_CTRL.start reads 0 while the run's result is held");
    polls = 0;
    do begin
      mbist_status(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 8);
    macro_fault_pkg::fault_path = "";
    mbist_watch = 0;
  endtask

  // MBIST_STATUS scanned from Run-Test/Idle, with rst_n low from lead ns before the edge that leaves
  // Capture-DR for low ns
  task automatic status_across_core_reset(input real lead, input real low, output logic [25:0] status,
                                          output real measured);
    logic o;
    real fall_at;
    real capture_at;
    tap_select(IR_MBIST_STATUS);
    if (tap_state == TLR)
      tap_idle(1);
    status = '0;
    fall_at = 0.0;
    capture_at = 0.0;
    tap_step(1, 0, o);
    fork
      begin
        #(2.0 * tck_period - lead);
        fall_at = $realtime;
        rst_n = 0;
        launch_low_expected = 0;
        #(low);
        rst_n = 1;
      end
      begin
        tap_step(0, 0, o);
        tap_step(0, 0, o);
        capture_at = $realtime;
        for (int i = 0; i < 26; i++) begin
          tap_step(i == 25, 0, o);
          status[i] = o;
        end
        tap_step(1, 0, o);
        tap_step(0, 0, o);
      end
    join
    measured = capture_at - fall_at;
    if ($isunknown(status))
      report($sformatf("MBIST_STATUS has unknown bits across a core reset: %b", status));
  endtask

  task automatic test_reset_status();
    localparam string FAULT = "u_slice2.u_bank1.u_macro";
    localparam int FAULT_BIT = 77;
    localparam logic [21:0] FAULT_FLAGS = 22'(1 << 11);    // slice 2 bank 1
    localparam real LOW_NS = 200.0;
    real leads [6] = '{3.0, 10.0, 20.0, 40.0, 60.0, 75.0};
    logic [25:0] expected;
    logic [25:0] held;
    logic [25:0] during;
    logic [25:0] after;
    logic [25:0] cleared;
    real measured;
    real edge_at;
    bit faulty;
    string fault;
    string unit;
    int captures;
    int read_done;
    int read_aborted;
    string first_done;
    string text;

    @(posedge tck);
    edge_at = $realtime;
    @(posedge tck);
    tck_period = $realtime - edge_at;
    captures = 0;
    read_done = 0;
    read_aborted = 0;
    first_done = "";

    // The fault-free run takes every other lead.
    for (int variant = 0; variant < 2; variant++)
      foreach (leads[i]) begin
        faulty = variant == 0;
        if (!faulty && i % 2 == 1)
          continue;
        fault = "";
        unit = "fault-free";
        expected = 26'h1;
        if (faulty) begin
          fault = FAULT;
          unit = "failing";
          expected = {FAULT_FLAGS, 4'b1001};
        end
        mbist_held_result(fault, FAULT_BIT, held);
        if (held !== expected)
          report($sformatf("MBIST_STATUS 0x%07h before the core reset, the case needs the held result 0x%07h", held,
                           expected));

        // CAPTURE DURING THE RESET
        status_across_core_reset(leads[i], LOW_NS, during, measured);
        if (measured < leads[i] - 0.01 || measured > leads[i] + 0.01)
          report($sformatf("rst_n fell %0.3f ns before the capture edge, the case needs %0.1f ns", measured, leads[i]));
        captures++;
        if (during[0] !== 1'b0) begin
          read_done++;
          if (first_done.len() == 0)
            first_done = $sformatf("0x%07h, %s unit, rst_n %0.1f ns before the capture", during, unit, leads[i]);
          report($sformatf("MBIST_STATUS captured 0x%07h (done %b aborted %b busy %b any fail %b) with rst_n low from %0.1f ns before Capture-DR, %s unit (not done in a core reset)",
                           during, during[0], during[1], during[2], during[3], leads[i], unit));
        end

        // AFTER THE RELEASE
        mbist_status(after);
        if (after[1] === 1'b1 && after[0] === 1'b0 && after[2] === 1'b0)
          read_aborted++;
        else
          report($sformatf("MBIST_STATUS 0x%07h after a core reset at the capture (%0.1f ns), expected aborted",
                           after, leads[i]));
        mbist_start(0);
        mbist_status(cleared);
        if (cleared !== '0)
          report($sformatf("MBIST_STATUS 0x%07h after start was cleared, expected 0", cleared));
        note($sformatf("RESET STATUS %s unit, rst_n %0.1f ns before the capture: held 0x%07h, during the reset 0x%07h, after the release 0x%07h",
                       unit, leads[i], held, during, after));
      end

    if (read_done > 0)
      first_done = {" (first ", first_done, ")"};
    text = $sformatf("reset_status: %0d of %0d MBIST_STATUS captures during a core reset read done%s; %0d of %0d read aborted after the release",
                     read_done, captures, first_done, read_aborted, captures);
    $display("%s", text);
    if (read_done > 0 || read_aborted != captures)
      $error("%s", text);
  endtask

  // TEST: CORE RESET IN AN APB READ
  // rst_n falls a swept time after the setup edge of an ID read, so that over the sweep it comes before, at
  // and after the register file's answer. The read must end with pslverr, or with the ID when it finished
  // before the reset.
  task automatic test_reset_apb();
    localparam real FIRST_NS = 20.0;
    localparam real STEP_NS = 1.0;
    localparam int STEPS = 61;
    localparam real LOW_NS = 10.0;
    logic [31:0] rdata;
    bit error;
    real delay;
    int reads;
    int with_error;
    int with_id;
    int wrong;
    string first_wrong;
    string text;

    reads = 0;
    with_error = 0;
    with_id = 0;
    wrong = 0;
    first_wrong = "";
    for (int step = 0; step < STEPS; step++) begin
      delay = FIRST_NS + STEP_NS * real'(step);

      // Both branches wait for the same pclk edge, at which the read drives psel.
      fork
        apb(0, REG_ID, 0, rdata, error);
        begin
          @(posedge pclk);
          #(delay);
          rst_n = 0;
          #(LOW_NS);
          rst_n = 1;
        end
      join
      reads++;
      if (error === 1'b1)
        with_error++;
      else if (rdata === ID_VALUE)
        with_id++;
      else begin
        wrong++;
        if (first_wrong.len() == 0)
          first_wrong = $sformatf("0x%08h with rst_n %0.1f ns after the setup edge", rdata, delay);
        report($sformatf("ID read with rst_n falling %0.1f ns after the setup edge completed with pslverr %b and 0x%08h (pslverr, or 0x%08h)",
                         delay, error, rdata, ID_VALUE));
      end

      // the request left standing is answered after the release
      wait_cycles(150);
    end
    apb_expect(REG_ID, ID_VALUE, "ID after the core resets in reads");

    if (wrong > 0)
      first_wrong = {" (first ", first_wrong, ")"};
    text = $sformatf("reset_apb: %0d ID reads with rst_n falling %0.1f to %0.1f ns after the setup edge: %0d pslverr, %0d ID, %0d OKAY with other data%s",
                     reads, FIRST_NS, FIRST_NS + STEP_NS * real'(STEPS - 1), with_error, with_id, wrong, first_wrong);
    $display("%s", text);
    if (wrong > 0)
      $error("%s", text);
  endtask

  // TEST: LAUNCH RATE WITH 5-QUAD WAVES
  // A launch is presented in every cycle, to slices 0 to 3 in turn with launch_array equal to the slice,
  // and each slice's two tiles take turns. Port N carries slice N's quads from the cycle after each launch.
  task automatic test_launch_rate5();
    localparam int QUADS = 5;
    localparam int SETTLE = 500;
    localparam int WINDOW = 3800;
    localparam real TARGET = 3.9;
    int tiles [4][2];
    int turn [4];
    int slice;
    longint presented;
    longint taken;
    longint idle;
    real rate;
    real launch_rate;
    string text;

    for (int s = 0; s < 4; s++) begin
      tiles[s][0] = fresh_tile(s);
      tiles[s][1] = fresh_tile(s);
      turn[s] = 0;
    end
    slice = 0;
    presented = 0;
    taken = 0;
    idle = 0;
    clear_window(cycle + SETTLE, cycle + SETTLE + WINDOW);

    // LAUNCHES
    // Sampled at the falling edge, where launch_valid and launch_ready hold for the next rising edge.
    while (cycle + 1 < window_to) begin
      while (launch_queue.size() < 4) begin
        launch_queue.push_back(plan(tiles[slice][turn[slice]], QUADS, slice));
        turn[slice] = 1 - turn[slice];
        slice = (slice + 1) % 4;
      end
      @(negedge clk);
      if (cycle + 1 >= window_from && cycle + 1 < window_to) begin
        if (!launch_valid)
          idle++;
        else begin
          presented++;
          if (launch_ready)
            taken++;
        end
      end
    end
    wait_quiet(4000, "5-quad waves");

    // FIGURES
    rate = window_rate(-1);
    launch_rate = real'(taken) / real'(window_to - window_from);
    text = $sformatf("launch_rate5: %0d quads over %0d cycles, %0.3f quads a cycle (per slice %0.3f %0.3f %0.3f %0.3f); %0.3f launches taken a cycle, launch_ready low in %0d of %0d cycles with a launch presented",
                     window_transfers[0] + window_transfers[1] + window_transfers[2] + window_transfers[3],
                     window_to - window_from, rate, window_rate(0), window_rate(1), window_rate(2), window_rate(3),
                     launch_rate, presented - taken, presented);
    $display("%s", text);
    if (idle > 0)
      report($sformatf("5-quad waves: no launch presented in %0d cycles of the window, the case needs one in every cycle",
                       idle));
    if (rate < TARGET) begin
      report($sformatf("5-quad waves moved %0.3f quads a cycle (at least %0.1f)", rate, TARGET));
      $error("%s", text);
    end
  endtask

  // TEST LIST
  // +test= names one test, or several separated by commas that run one after the other.
  string tests[$];

  function automatic void split_tests(string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic longint watchdog_share(string name);
    case (name)
      "workload": return 12000;
      "mbist": return 40000;
      "mbist_fault": return 50000;
      "order", "backpressure", "reset_core", "reset_side", "errors": return 60000;
      "reset_status": return 150000;
      "reset_apb": return 30000;
      "launch_rate5": return 12000;
      default: return 40000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "mbist": test_mbist(0);
      "mbist_fault": test_mbist(1);
      "order": test_order();
      "backpressure": test_backpressure();
      "hotspot": test_hotspot();
      "lifetime": test_lifetime();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_side": test_reset_side();
      "random": test_random();
      "reset_status": test_reset_status();
      "reset_apb": test_reset_apb();
      "launch_rate5": test_launch_rate5();
      default: report($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void traffic_defaults();
    for (int s = 0; s < 4; s++) begin
      rb_stall_percent[s] = 0;
      rb_low_until[s] = 0;
      rb_force_low[s] = 0;
      rb_after_valid[s] = 0;
    end
    reuse_newest = 0;
  endfunction

  // A later test in the list starts from the CTRL value, MBIST start and bench settings of power-on, and
  // takes the counters and ERROR as the model has them. No core reset is used here, because it would clear
  // the counters ahead of the final register check and leave MBIST start as it was.
  task automatic power_on_settings();
    traffic_defaults();
    model.clear_latency();
    write_ctrl(32'h3);
    mbist_start(0);
  endtask

  // MAIN
  initial begin
    model = new();
    for (int t = 0; t < 256; t++)
      tag_done_cycle[t] = -10;
    rebuild_tag_pool();
    traffic_defaults();
    for (int s = 0; s < 4; s++) begin
      window_transfers[s] = 0;
      window_accepts[s] = 0;
      last_accept_edge[s] = -100;
      earlier_accept_edge[s] = -100;
      launches_admitted[s] = 0;
      port_presenting[s] = 0;
    end
    clear_waits();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    void'(random_word());
    split_tests(test_name);
    watchdog_cycles = watchdog_share(tests[0]);
    $display("export_unit_tb: test %s seed %0d", test_name, seed);
    power_on();
    foreach (tests[i]) begin
      if (i > 0) begin
        wait_quiet(20000, $sformatf("drain after %s", tests[i - 1]));
        watchdog_cycles += watchdog_share(tests[i]);
        power_on_settings();
      end
      $display("test %s from cycle %0d", tests[i], cycle);
      run_test(tests[i]);
    end
    wait_quiet(20000, "final drain");
    model.final_check();
    while (model.messages.size() > 0)
      report(model.messages.pop_front());
    check_registers();
    $display("run %s: %0d cycles, %0d quads drained, %0d tags reused in the cycle after launch_done, %0d errors",
             test_name, cycle, model.transfers, reuse_next_cycle, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
