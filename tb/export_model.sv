package export_model;

  // QUADS AND WAVES
  typedef struct {
    logic [255:0] color;
    logic [15:0] mask;
    longint accepted;        // acceptance edge
    int port;                // ingress port that accepted it
    bit head_sample;         // eligible at acceptance, slice drain empty, rb ready
    bit uncontended;         // no other export accepted on any port close by
  } quad_entry;

  class wave_state;
    int tag;
    int tile;
    int seq;
    int quads;
    int array;
    int slice;
    longint launched;
    int accepted;
    int drained;
    quad_entry waiting[$];
    longint last_transfer;
    bit late_reported;
    bit room_freed;          // slot and tile entry counted free: last transfer or launch_done
  endclass

  // A wave retires, and frees its slots, when its last quad leaves the quad store, which is before the
  // bench sees the quad on rbN. The bench allows this many quads read out ahead of rbN (drain output
  // register and skid buffer).
  localparam int DRAIN_HELD = 3;

  // SLICE SIZES
  localparam int SLICE_WAVES = export_pkg::WAVES_PER_SLICE;
  localparam int SLICE_TILES = export_pkg::TILES_PER_SLICE;
  localparam int SLICE_QUADS = export_pkg::QUAD_SLOTS;

  // UNIT MODEL
  class unit_model;

    // admitted waves by tag until their launch_done pulse
    wave_state outstanding[int];
    // retired while the last quad was still presented on its rbN
    wave_state retired_early[$];
    // waves of each tile in launch order until fully drained
    wave_state tile_order[int][$];
    // fully drained, launch_done not seen yet
    wave_state awaiting_done[$];
    int tile_waves[int];             // admitted, launch_done not seen
    int tile_last_seq[int];
    int tile_active[int];            // admitted, neither drained nor retired

    int slice_waves[4];
    int slice_reserved[4];
    int slice_pending[4];
    int slice_pending_before[4];   // quads accepted at earlier edges and not drained
    longint last_ready_low[4];

    // what rbN presents, to check the launch_done timing
    bit presenting[4];
    logic [293:0] presented[4];
    longint present_since[4];

    // REGISTERS
    int unsigned quads_in[4];
    int unsigned quads_out[4];
    int unsigned waves_retired[4];
    int unsigned stall_cycles[4];
    int unsigned drops[4];
    bit [4:0] error_bits;
    // A surplus export sets ERROR.surplus and counts in QUADS_IN when the slice discards it, or sets
    // ERROR.drop when the crossbar drops it, and which one depends on its wait inside the unit. These
    // count the exports whose outcome is still open, since the last clear of ERROR and of the counters.
    int surplus_open;
    int unsigned quads_in_open[4];
    bit count_enable;
    bit launch_enable;

    // FIGURES
    int head_max;
    int head_samples;
    int head_max_uncontended;
    int head_uncontended_samples;
    int quad_latency_max;
    int port_latency_max[4];         // every quad, acceptance to transfer, by ingress port
    int port_latency_quads[4];
    int port_latency_late[4];        // over the 12-cycle head latency bound
    real residency_sum;
    longint residency_quads;
    real lifetime_sum;
    longint lifetime_waves;
    longint transfers;

    string messages[$];
    longint cycle;

    function new();
      reset_core();
      clear_latency();
      clear_stats();
    endfunction

    function void clear_latency();
      head_max = 0;
      head_samples = 0;
      head_max_uncontended = 0;
      head_uncontended_samples = 0;
      quad_latency_max = 0;
      clear_port_latency();
    endfunction

    function void clear_port_latency();
      for (int p = 0; p < 4; p++) begin
        port_latency_max[p] = 0;
        port_latency_quads[p] = 0;
        port_latency_late[p] = 0;
      end
    endfunction

    function void clear_stats();
      residency_sum = 0;
      residency_quads = 0;
      lifetime_sum = 0;
      lifetime_waves = 0;
      transfers = 0;
    endfunction

    function void fail(string text);
      messages.push_back(text);
    endfunction

    // Everything of the clk domain returns to reset values, and nothing requested before comes back.
    function void reset_core();
      outstanding.delete();
      retired_early.delete();
      tile_order.delete();
      awaiting_done.delete();
      tile_waves.delete();
      tile_last_seq.delete();
      tile_active.delete();
      for (int s = 0; s < 4; s++) begin
        slice_waves[s] = 0;
        slice_reserved[s] = 0;
        slice_pending[s] = 0;
        slice_pending_before[s] = 0;
        last_ready_low[s] = -1;
        presenting[s] = 0;
        presented[s] = '0;
        present_since[s] = 0;
      end
      clear_counters();
      clear_error_bits();
      count_enable = 1;
      launch_enable = 1;
    endfunction

    function void clear_error_bits();
      error_bits = '0;
      surplus_open = 0;
    endfunction

    // ERROR as read, if the open surplus exports allow it
    function bit error_allowed(logic [4:0] value);
      logic [1:0] added;
      if ($isunknown(value))
        return 0;
      if (surplus_open == 0)
        return value == error_bits;
      if ({value[4], value[1:0]} != {error_bits[4], error_bits[1:0]} || (value[3:2] & error_bits[3:2]) != error_bits[3:2])
        return 0;
      added = value[3:2] & ~error_bits[3:2];
      // each open export sets one of the two bits, and may set one that is already set
      if (value[3:2] == 2'b00)
        return 0;
      if (added == 2'b11)
        return surplus_open >= 2;
      return 1;
    endfunction

    // the read settles every open outcome
    function void error_settle(logic [4:0] value);
      error_bits = value;
      surplus_open = 0;
    endfunction

    function bit quads_in_allowed(int slice, logic [31:0] value);
      return !$isunknown(value) && value - quads_in[slice] <= quads_in_open[slice];
    endfunction

    function void quads_in_settle(int slice, logic [31:0] value);
      quads_in[slice] = value;
      quads_in_open[slice] = 0;
    endfunction

    // An export of an eligible wave meets the head latency condition when no earlier quad of its wave
    // waits and no quad of another eligible wave of its slice is still to leave.
    function bit head_condition(int slice, int tag, int tile);
      wave_state wave;
      if (!outstanding.exists(tag) || outstanding[tag].tile != tile || outstanding[tag].slice != slice)
        return 0;
      wave = outstanding[tag];
      if (tile_order[tile].size() == 0 || tile_order[tile][0] != wave || wave.waiting.size() > 0)
        return 0;
      foreach (retired_early[i])
        if (retired_early[i].slice == slice)
          return 0;
      foreach (outstanding[t])
        if (outstanding[t] != wave && outstanding[t].slice == slice && outstanding[t].waiting.size() > 0 &&
            tile_order[outstanding[t].tile][0] == outstanding[t])
          return 0;
      return 1;
    endfunction

    function void clear_counters();
      for (int s = 0; s < 4; s++) begin
        quads_in_open[s] = 0;
        quads_in[s] = 0;
        quads_out[s] = 0;
        waves_retired[s] = 0;
        stall_cycles[s] = 0;
        drops[s] = 0;
      end
    endfunction

    // called after the drains of an edge and before its exports
    function void snapshot_pending();
      foreach (slice_pending[s])
        slice_pending_before[s] = slice_pending[s];
    endfunction

    function bit quiescent();
      foreach (slice_pending[s])
        if (slice_pending[s] != 0)
          return 0;
      return outstanding.size() == 0 && retired_early.size() == 0;
    endfunction

    function int tiles_in_slice(int slice);
      int count;
      count = 0;
      foreach (tile_active[tile])
        if ((tile & 3) == slice && tile_active[tile] > 0)
          count++;
      return count;
    endfunction

    // LAUNCH
    // Returns 1 when the launch is admitted.
    function bit launch(int tag, int tile, int seq, int quads, int array);
      bit reuse;
      bit bad;
      wave_state wave;
      int slice;
      reuse = outstanding.exists(tag);
      bad = quads == 0 || quads > 16;
      if (reuse)
        error_bits[0] = 1;
      if (bad)
        error_bits[1] = 1;
      if (reuse || bad)
        return 0;
      slice = tile & 3;
      if (tile_waves.exists(tile) && tile_waves[tile] > 0 && seq != ((tile_last_seq[tile] + 1) & 16'hffff))
        error_bits[4] = 1;
      wave = new();
      wave.tag = tag;
      wave.tile = tile;
      wave.seq = seq;
      wave.quads = quads;
      wave.array = array;
      wave.slice = slice;
      wave.launched = cycle;
      wave.accepted = 0;
      wave.drained = 0;
      wave.last_transfer = -1;
      wave.late_reported = 0;
      wave.room_freed = 0;
      outstanding[tag] = wave;
      tile_order[tile].push_back(wave);
      if (tile_waves.exists(tile))
        tile_waves[tile]++;
      else
        tile_waves[tile] = 1;
      tile_last_seq[tile] = seq;
      if (tile_active.exists(tile))
        tile_active[tile]++;
      else
        tile_active[tile] = 1;
      slice_waves[slice]++;
      slice_reserved[slice] += quads;
      if (slice_waves[slice] > SLICE_WAVES + DRAIN_HELD)
        fail($sformatf("slice %0d holds %0d waves after launch of tag %0d", slice, slice_waves[slice], tag));
      if (tiles_in_slice(slice) > SLICE_TILES + DRAIN_HELD)
        fail($sformatf("slice %0d holds %0d tiles after launch of tag %0d", slice, tiles_in_slice(slice), tag));
      if (slice_reserved[slice] > SLICE_QUADS + DRAIN_HELD)
        fail($sformatf("slice %0d has %0d quads reserved after launch of tag %0d", slice, slice_reserved[slice], tag));
      return 1;
    endfunction

    // launch_ready is high only when every slice has room for one more 16-quad wave
    function void check_launch_room();
      for (int s = 0; s < 4; s++) begin
        if (slice_waves[s] > SLICE_WAVES - 1 + DRAIN_HELD)
          fail($sformatf("launch_ready high while slice %0d holds %0d waves", s, slice_waves[s]));
        if (slice_reserved[s] > SLICE_QUADS - 16 + DRAIN_HELD)
          fail($sformatf("launch_ready high while slice %0d has %0d quads reserved", s, slice_reserved[s]));
        if (tiles_in_slice(s) > SLICE_TILES - 1 + DRAIN_HELD)
          fail($sformatf("launch_ready high while slice %0d holds %0d tiles", s, tiles_in_slice(s)));
      end
    endfunction

    // EXPORT
    // kind: 0 taken, 1 dropped at the ingress, 2 discarded as surplus
    function int export_accept(int port, logic [255:0] color, logic [15:0] mask, int tag, int tile,
                               bit rb_ready, bit contended);
      wave_state wave;
      quad_entry entry;
      int slice;
      slice = tile & 3;
      if (!outstanding.exists(tag) || (outstanding[tag].array >> 1) != (port >> 1) ||
          outstanding[tag].launched >= cycle || outstanding[tag].tile != tile) begin
        error_bits[2] = 1;
        if (count_enable)
          drops[slice]++;
        return 1;
      end
      wave = outstanding[tag];
      if (wave.accepted == wave.quads) begin
        surplus_open++;
        if (count_enable) begin
          drops[slice]++;
          quads_in_open[slice]++;
        end
        return 2;
      end
      entry.color = color;
      entry.mask = mask;
      entry.accepted = cycle;
      entry.port = port;
      entry.head_sample = rb_ready && slice_pending_before[slice] == 0 && tile_order[tile][0] == wave;
      entry.uncontended = !contended;
      wave.accepted++;
      wave.waiting.push_back(entry);
      slice_pending[slice]++;
      if (count_enable)
        quads_in[slice]++;
      return 0;
    endfunction

    function void free_room(wave_state wave);
      if (wave.room_freed)
        return;
      wave.room_freed = 1;
      slice_waves[wave.slice]--;
      tile_active[wave.tile]--;
      if (tile_active[wave.tile] == 0)
        tile_active.delete(wave.tile);
    endfunction

    // DRAIN
    function void observe_rb(int slice, bit valid, bit ready, logic [293:0] payload);
      if (valid && !ready && count_enable)
        stall_cycles[slice]++;
      if (!ready)
        last_ready_low[slice] = cycle;
      if (valid && !presenting[slice]) begin
        presenting[slice] = 1;
        presented[slice] = payload;
        present_since[slice] = cycle;
      end
      if (!valid)
        presenting[slice] = 0;
    endfunction

    function wave_state find_drained_wave(int slice, int tag);
      foreach (retired_early[i])
        if (retired_early[i].slice == slice && retired_early[i].tag == tag)
          return retired_early[i];
      if (outstanding.exists(tag) && outstanding[tag].slice == slice)
        return outstanding[tag];
      return null;
    endfunction

    function void drain(int slice, logic [255:0] color, logic [15:0] mask, int tag, int tile);
      wave_state wave;
      quad_entry entry;
      int position;
      presenting[slice] = 0;
      wave = find_drained_wave(slice, tag);
      if (wave == null) begin
        fail($sformatf("rb%0d quad of wave %0d tile 0x%0h that has no outstanding wave in slice %0d",
                       slice, tag, tile, slice));
        return;
      end
      if (wave.tile != tile)
        fail($sformatf("rb%0d quad of wave %0d carries tile 0x%0h, launched with 0x%0h", slice, tag, tile, wave.tile));
      if (wave.waiting.size() == 0) begin
        fail($sformatf("rb%0d quad of wave %0d that the wave never exported (a dropped or surplus export?)",
                       slice, tag));
        return;
      end
      position = 0;
      if (wave.waiting[0].color !== color || wave.waiting[0].mask !== mask) begin
        position = -1;
        foreach (wave.waiting[i])
          if (wave.waiting[i].color === color && wave.waiting[i].mask === mask)
            position = i;
        if (position > 0)
          fail($sformatf("rb%0d wave %0d quad %0d left ahead of %0d earlier quads of its wave",
                         slice, tag, wave.drained + position, position));
        else
          fail($sformatf("rb%0d wave %0d quad %0d payload differs from the export (color %h...)",
                         slice, tag, wave.drained, color[255:224]));
        if (position < 0)
          position = 0;
      end
      entry = wave.waiting[position];
      wave.waiting.delete(position);
      head_latency(slice, entry);
      if (tile_order[tile].size() == 0 || tile_order[tile][0] != wave) begin
        if (tile_order[tile].size() > 0)
          fail($sformatf("rb%0d wave %0d (seq %0d) left before every quad of wave %0d (seq %0d) of tile 0x%0h",
                         slice, tag, wave.seq, tile_order[tile][0].tag, tile_order[tile][0].seq, tile));
        else
          fail($sformatf("rb%0d wave %0d not in the order list of tile 0x%0h", slice, tag, tile));
      end
      wave.drained++;
      slice_pending[slice]--;
      slice_reserved[slice]--;
      transfers++;
      if (count_enable)
        quads_out[slice]++;
      residency_sum += real'(cycle - wave.launched);
      residency_quads++;
      if (wave.drained == wave.quads) begin
        wave.last_transfer = cycle;
        free_room(wave);
        lifetime_sum += real'(cycle - wave.launched);
        lifetime_waves++;
        for (int i = 0; i < tile_order[tile].size(); i++)
          if (tile_order[tile][i] == wave) begin
            tile_order[tile].delete(i);
            break;
          end
        foreach (retired_early[i])
          if (retired_early[i] == wave) begin
            retired_early.delete(i);
            break;
          end
        if (outstanding.exists(tag) && outstanding[tag] == wave)
          awaiting_done.push_back(wave);
      end
    endfunction

    function void head_latency(int slice, quad_entry entry);
      int latency;
      latency = int'(cycle - entry.accepted);
      if (latency > quad_latency_max)
        quad_latency_max = latency;
      port_latency_quads[entry.port]++;
      if (latency > port_latency_max[entry.port])
        port_latency_max[entry.port] = latency;
      if (latency > 12)
        port_latency_late[entry.port]++;
      if (!entry.head_sample || last_ready_low[slice] >= entry.accepted)
        return;
      head_samples++;
      if (latency > head_max)
        head_max = latency;
      if (latency > 12)
        fail($sformatf("rb%0d head latency %0d cycles for an export of an eligible wave (limit 12)", slice, latency));
      if (entry.uncontended) begin
        head_uncontended_samples++;
        if (latency > head_max_uncontended)
          head_max_uncontended = latency;
        if (latency > 7)
          fail($sformatf("rb%0d head latency %0d cycles without contention at the ingress (limit 7)", slice, latency));
      end
    endfunction

    // RETIREMENT
    function void done_pulse(int lane, int tag);
      wave_state wave;
      quad_entry last;
      if (!outstanding.exists(tag) || outstanding[tag].slice != lane) begin
        fail($sformatf("launch_done lane %0d tag %0d without an outstanding wave of that tag in slice %0d", lane, tag, lane));
        return;
      end
      wave = outstanding[tag];
      if (wave.drained == wave.quads) begin
        if (cycle - wave.last_transfer > 6 && !wave.late_reported)
          fail($sformatf("launch_done lane %0d tag %0d came %0d cycles after the last transfer (limit 6)",
                         lane, tag, cycle - wave.last_transfer));
        foreach (awaiting_done[i])
          if (awaiting_done[i] == wave) begin
            awaiting_done.delete(i);
            break;
          end
      end
      else begin
        if (!(wave.drained == wave.quads - 1 && wave.waiting.size() == 1 && presenting[lane] &&
              presented[lane] == {wave.waiting[0].color, wave.waiting[0].mask, 8'(tag), 14'(wave.tile)}))
          fail($sformatf("launch_done lane %0d tag %0d before the last quad was presented (%0d of %0d drained)",
                         lane, tag, wave.drained, wave.quads));
        retired_early.push_back(wave);
      end
      outstanding.delete(tag);
      tile_waves[wave.tile]--;
      if (tile_waves[wave.tile] == 0) begin
        tile_waves.delete(wave.tile);
        tile_last_seq.delete(wave.tile);
      end
      free_room(wave);
      if (count_enable)
        waves_retired[lane]++;
    endfunction

    function void tick();
      foreach (awaiting_done[i])
        if (!awaiting_done[i].late_reported && cycle - awaiting_done[i].last_transfer > 6) begin
          awaiting_done[i].late_reported = 1;
          fail($sformatf("no launch_done for tag %0d within 6 cycles of its last transfer", awaiting_done[i].tag));
        end
    endfunction

    // END OF RUN
    function void final_check();
      foreach (outstanding[tag])
        fail($sformatf("wave %0d (tile 0x%0h seq %0d) still outstanding: %0d of %0d quads accepted, %0d drained",
                       tag, outstanding[tag].tile, outstanding[tag].seq, outstanding[tag].accepted,
                       outstanding[tag].quads, outstanding[tag].drained));
      foreach (retired_early[i])
        fail($sformatf("wave %0d retired but its last quad never transferred", retired_early[i].tag));
    endfunction

  endclass

endpackage
