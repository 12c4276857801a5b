// Slot timing, symbol and frame counters, and the per-slot strobes of a stage.
module cfr_stage_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // COMPOSITE INPUT
  input  logic       in_valid,
  input  logic       in_symbol,
  input  logic       in_frame,
  output logic       accept,
  output logic       slot_start,
  output logic [2:0] slot_cycle,
  output logic       clip_start,          // copy of slot_start for the clip

  // STATUS PULSES
  output logic       overrun,
  output logic       symbol_error,
  output logic       frame_error,

  // DOWN PATH
  output logic       down_step,
  output logic       down_frame,
  output logic       take_ready,          // no set is travelling, so this slot's frame may take one
  input  logic       taken,               // the down-mix holders take a new set in this slot
  output logic       filter_step,
  output logic [2:0] filter_offset,
  output logic [2:0] filter_next_offset,  // the next slot's filter_offset, from phase 2
  output logic       filter_chip,
  output logic       chip_write,
  output logic       chip_frame_first,
  output logic       chip_frame_take,     // the frame of this first chip took a new set
  output logic       chip_bank,
  output logic [3:0] chip_index,
  output logic       chip_code_step,      // the descramblers move to the next code chip

  // TRANSFORM WINDOW
  output logic       window_start,
  output logic       window_deadline,
  output logic       window_bank,

  // UP PATH
  output logic       return_read,
  output logic       return_frame_first,
  output logic       return_frame_take,   // with a code restart: its frame took a new set
  output logic       return_bank,
  output logic       return_bank_valid,
  output logic [3:0] return_index,
  output logic       return_code_step,    // the rescramblers move to the next code chip
  output logic       return_code_restart, // with return_code_step: the rescramblers restart the code
  output logic       read_ahead,        // the next slot reads return chips from the chip buffer
  output logic       read_ahead_bank,
  output logic [3:0] read_ahead_index,
  output logic       interp_step,
  output logic [2:0] interp_offset,
  output logic [2:0] interp_next_offset,  // the next slot's interp_offset, from phase 2
  output logic       up_step,
  output logic       up_frame_take,       // the output sample of a frame that took a new set

  // OUTPUT STROBES
  output logic       output_symbol,
  output logic       output_frame
);

  localparam int SYMBOLS_PER_FRAME = 2400;
  localparam int QUEUE_DEPTH = 4;

  // Lag in slots from a sample's own slot to the slot of each event.
  localparam int DOWN_LAG = 4;
  localparam int FILTER_LAG = 5;
  localparam int CHIP_LAG = 30;
  localparam int RETURN_LAG = 228;
  localparam int HISTORY_LAG = 230;    // output c - 24, the first to take chip c
  localparam int INTERP_LAG = 254;
  localparam int UP_LAG = 255;
  localparam int OUTPUT_LAG = 256;
  localparam int WINDOW_SLOTS = 77;
  localparam int CHIP_CODE_AGE = 23;
  localparam int RETURN_CODE_AGE = 220;
  localparam int SET_LEAD = OUTPUT_LAG + DOWN_LAG - UP_LAG;  // from the up-mix copy to the next stage's take

  typedef struct packed {
    logic        aligned;
    logic        frame_aligned;
    logic [11:0] symbol;
    logic [6:0]  position;
  } count_t;

  typedef struct packed {
    logic       valid;
    logic       frame;
    logic       symbol;
    logic [7:0] age;
  } strobe_entry_t;

  // One sample step of the position and symbol counters.
  function automatic count_t count_step(count_t current, logic [1:0] strobes);
    count_t next;
    logic   symbol_strobe;
    symbol_strobe = |strobes;
    next.aligned = current.aligned | symbol_strobe;
    next.frame_aligned = current.frame_aligned | strobes[1];
    next.position = symbol_strobe ? 7'd0 : current.position + 7'd1;
    if (strobes[1]) begin
      next.symbol = 12'd0;
    end else if (next.position != 7'd0) begin
      next.symbol = current.symbol;
    end else if (current.symbol == 12'(SYMBOLS_PER_FRAME - 1)) begin
      next.symbol = 12'd0;
    end else begin
      next.symbol = current.symbol + 12'd1;
    end
    return next;
  endfunction

  // Queue entries of one age. At the start of slot u, age L - 1 holds the strobes of sample u - L.
  function automatic logic [QUEUE_DEPTH-1:0] entries_aged(strobe_entry_t [QUEUE_DEPTH-1:0] entries,
                                                          logic [7:0] age);
    logic [QUEUE_DEPTH-1:0] found;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      found[i] = entries[i].valid & (entries[i].age == age);
    end
    return found;
  endfunction

  // Queue entries aged first to last.
  function automatic logic [QUEUE_DEPTH-1:0] entries_between(strobe_entry_t [QUEUE_DEPTH-1:0] entries,
                                                             logic [7:0] first, logic [7:0] last);
    logic [QUEUE_DEPTH-1:0] found;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      found[i] = entries[i].valid & (entries[i].age >= first) & (entries[i].age <= last);
    end
    return found;
  endfunction

  // SLOT TIMING
  logic       slot_busy;
  logic       preparing_down;    // copies of slot_cycle[1], one for each group of prepared values
  logic       preparing_up;
  logic       preparing_window;

  // The clip and the prepared values take some hundred enables, so they share them out over
  // kept copies of the slot start and of phase 1. Synthesis would otherwise merge the copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preparing_down <= 1'b0;
      preparing_up <= 1'b0;
      preparing_window <= 1'b0;
      clip_start <= 1'b0;
    end else begin
      preparing_down <= slot_cycle[0];
      preparing_up <= slot_cycle[0];
      preparing_window <= slot_cycle[0];
      clip_start <= accept;
    end
  end

  assign slot_busy = slot_cycle[0] | slot_cycle[1] | slot_cycle[2];
  assign accept = in_valid & ~slot_busy;
  assign slot_start = slot_cycle[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 3'd0;
      overrun <= 1'b0;
    end else begin
      slot_cycle <= {slot_cycle[1:0], accept};
      overrun <= in_valid & slot_busy;
    end
  end

  // INPUT STROBES
  logic [1:0] sample_strobes;           // {frame, symbol} of the sample in the input register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_strobes <= 2'b00;
    end else if (accept) begin
      sample_strobes <= {in_frame, in_symbol};
    end
  end

  // INPUT COUNTERS AND ALIGNMENT CHECKS
  count_t input_count;
  count_t input_next;
  logic   running_wrap;
  logic   running_first_symbol;
  logic   symbol_fault;
  logic   frame_fault;

  assign input_next = count_step(input_count, sample_strobes);
  assign running_wrap = input_count.position == 7'd127;
  assign running_first_symbol = running_wrap ? input_count.symbol == 12'(SYMBOLS_PER_FRAME - 1)
                                             : input_count.symbol == 12'd0;
  assign symbol_fault = input_count.aligned & ((|sample_strobes) ^ running_wrap);

  always_comb begin
    if (sample_strobes[1]) begin
      frame_fault = input_count.frame_aligned & ~running_first_symbol;
    end else begin
      frame_fault = input_count.frame_aligned & (input_next.position == 7'd0)
                    & (input_count.symbol == 12'(SYMBOLS_PER_FRAME - 1));
    end
  end

  // STROBE QUEUE
  strobe_entry_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0]          entry_expiring;
  logic [QUEUE_DEPTH-1:0]          entry_valid;
  logic [QUEUE_DEPTH-1:0]          entry_free;
  logic [QUEUE_DEPTH-1:0]          entry_push;
  logic                            queue_overflow;
  logic [QUEUE_DEPTH-1:0]          entry_frame;
  logic [QUEUE_DEPTH-1:0]          entry_symbol;
  logic [QUEUE_DEPTH-1:0]          queue_take;        // the entry's in_frame took a new set

  // LOWEST FREE ENTRY
  always_comb begin
    entry_push = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      entry_frame[i] = queue[i].frame;
      entry_symbol[i] = queue[i].symbol;
      entry_expiring[i] = queue[i].valid & (queue[i].age == 8'(OUTPUT_LAG - 1));
      entry_valid[i] = queue[i].valid;
      entry_free[i] = ~queue[i].valid | entry_expiring[i];
    end
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (entry_free[i]) begin
        entry_push = '0;
        entry_push[i] = |sample_strobes;
      end
    end
  end

  assign queue_overflow = (|sample_strobes) & ~(|entry_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count <= '0;
      queue <= '0;
      symbol_error <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      symbol_error <= 1'b0;
      frame_error <= 1'b0;
      if (slot_start) begin
        input_count <= input_next;
        symbol_error <= symbol_fault | queue_overflow;
        frame_error <= frame_fault;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          if (entry_push[i]) begin
            queue[i] <= {1'b1, sample_strobes[1], sample_strobes[0], 8'd0};
          end else if (entry_expiring[i]) begin
            queue[i] <= queue[i] & 11'h3FF;
          end else if (entry_valid[i]) begin
            queue[i] <= queue[i] + 11'd1;
          end
        end
      end
    end
  end

  // OUTPUT STROBES
  // Read in phase 0 of the output slot. The ages do not move between phase 1 of the slot before
  // and the end of that phase 0, so the strobes are registered in phase 1.
  logic [QUEUE_DEPTH-1:0] output_entry;

  assign output_entry = entries_aged(queue, 8'(OUTPUT_LAG - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_frame <= 1'b0;
      output_symbol <= 1'b0;
    end else if (preparing_window) begin
      output_frame <= |(output_entry & entry_frame);
      output_symbol <= |(output_entry & entry_symbol);
    end
  end

  // LAGGED COUNTERS
  // Each copy of the counters replays the input strobes from the queue at its lag, so every event
  // uses the position and symbol of the sample it belongs to. A copy only steps for samples that
  // exist, which keeps it in step with the input counters from reset.
  // The queue and the counters hold still from phase 1 until the next accept, so every value that
  // the accept loads is prepared in phase 1 (the *_load registers) and the accept only copies it.
  // The reset value of each *_load register is the value prepared from the reset state.
  logic [7:0] slot_count;               // slots since reset, saturating
  logic [2:0] filter_position;
  count_t     chip_count;
  count_t     chip_next;
  count_t     return_count;
  count_t     return_next;
  logic [2:0] interp_position;
  logic       chip_present;
  logic       return_present;
  logic [QUEUE_DEPTH-1:0] down_entry;
  logic [QUEUE_DEPTH-1:0] filter_entry;
  logic [QUEUE_DEPTH-1:0] chip_entry;
  logic [QUEUE_DEPTH-1:0] return_entry;
  logic [QUEUE_DEPTH-1:0] history_entry;
  logic [QUEUE_DEPTH-1:0] up_entry;

  logic [7:0] slot_count_load;
  logic       down_step_load;
  logic       down_frame_load;
  logic       filter_step_load;
  logic [2:0] filter_position_load;
  logic       chip_present_load;
  count_t     chip_count_load;
  logic       return_present_load;
  count_t     return_count_load;
  logic       interp_step_load;
  logic [2:0] interp_position_load;
  logic       up_step_load;
  logic       up_frame_take_load;

  assign down_entry = entries_aged(queue, 8'(DOWN_LAG - 1));
  assign filter_entry = entries_aged(queue, 8'(FILTER_LAG - 1));
  assign chip_entry = entries_aged(queue, 8'(CHIP_LAG - 1));
  assign return_entry = entries_aged(queue, 8'(RETURN_LAG - 1));
  assign history_entry = entries_aged(queue, 8'(HISTORY_LAG - 1));
  assign up_entry = entries_aged(queue, 8'(UP_LAG - 1));
  assign chip_next = count_step(chip_count, {|(chip_entry & entry_frame), |(chip_entry & entry_symbol)});
  assign return_next = count_step(return_count,
                                  {|(return_entry & entry_frame), |(return_entry & entry_symbol)});

  // PREPARE IN PHASE 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count_load <= 8'd1;
      down_step_load <= 1'b0;
      down_frame_load <= 1'b0;
      filter_step_load <= 1'b0;
      filter_position_load <= 3'd0;
      chip_present_load <= 1'b0;
      chip_count_load <= '0;
    end else if (preparing_down) begin
      slot_count_load <= (slot_count != 8'hff) ? slot_count + 8'd1 : slot_count;
      down_step_load <= slot_count >= 8'(DOWN_LAG);
      down_frame_load <= |(down_entry & entry_frame);
      // The filter starts at the first strobe after reset. Its partial sums keep their reset value
      // until then, so the samples before that strobe count as zero and its chip grid starts there.
      filter_step_load <= filter_step | (|filter_entry);
      filter_position_load <= (|filter_entry) ? 3'd0 : filter_position + 3'd1;
      chip_present_load <= slot_count >= 8'(CHIP_LAG);
      chip_count_load <= (slot_count >= 8'(CHIP_LAG)) ? chip_next : chip_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_present_load <= 1'b0;
      return_count_load <= '0;
      interp_step_load <= 1'b0;
      interp_position_load <= 3'd0;
      up_step_load <= 1'b0;
      up_frame_take_load <= 1'b0;
    end else if (preparing_up) begin
      return_present_load <= slot_count >= 8'(RETURN_LAG);
      return_count_load <= (slot_count >= 8'(RETURN_LAG)) ? return_next : return_count;
      interp_step_load <= slot_count >= 8'(INTERP_LAG);
      // The position takes a new chip grid with the grid's first chip, which is the newest in the
      // history from output t - 24 on, not with output t. It counts from 24 slots before the first
      // output, the same modulo 8.
      interp_position_load <= interp_position;
      if (slot_count >= 8'(HISTORY_LAG)) begin
        interp_position_load <= (|history_entry) ? 3'd0 : interp_position + 3'd1;
      end
      up_step_load <= slot_count >= 8'(UP_LAG);
      up_frame_take_load <= |(up_entry & queue_take);
    end
  end

  // LOAD AT ACCEPT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 8'd0;
      down_step <= 1'b0;
      down_frame <= 1'b0;
      filter_step <= 1'b0;
      filter_position <= 3'd0;
      chip_present <= 1'b0;
      chip_count <= '0;
      return_present <= 1'b0;
      return_count <= '0;
      interp_step <= 1'b0;
      interp_position <= 3'd0;
      up_step <= 1'b0;
      up_frame_take <= 1'b0;
    end else if (accept) begin
      slot_count <= slot_count_load;
      down_step <= down_step_load;
      down_frame <= down_frame_load;
      filter_step <= filter_step_load;
      filter_position <= filter_position_load;
      chip_present <= chip_present_load;
      chip_count <= chip_count_load;
      return_present <= return_present_load;
      return_count <= return_count_load;
      interp_step <= interp_step_load;
      interp_position <= interp_position_load;
      up_step <= up_step_load;
      up_frame_take <= up_frame_take_load;
    end
  end

  // SETS TAKEN
  // Each kept strobe records whether its in_frame took a new set, and the later holders copy a set
  // only at such a frame. A set is taken only once the one before it has reached the up-mix holder
  // in slot f + 255, so at most one set travels through the stage, and every holder has copied it
  // before the down-mix holder can take another. A frame strobe within SET_LEAD samples after
  // another takes none either, so the next stage, which takes the set at its first frame strobe
  // after the up-mix copy, takes it at the same frame.
  logic [QUEUE_DEPTH-1:0] frame_before;   // frame strobes of the SET_LEAD samples before the take

  assign frame_before = entries_between(queue, 8'(DOWN_LAG), 8'(DOWN_LAG + SET_LEAD - 1)) & entry_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_take <= '0;
    end else if (slot_start) begin
      queue_take <= (queue_take & ~entry_push) | (down_entry & {QUEUE_DEPTH{taken}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_ready <= 1'b1;
    end else if (preparing_down) begin
      take_ready <= ~|(queue_take & ~entry_free) & ~|frame_before;
    end
  end

  // DOWN PATH STROBES
  assign filter_offset = filter_position;
  assign filter_next_offset = filter_position_load;
  assign filter_chip = filter_step & (filter_position == 3'd0);
  assign chip_write = chip_present & chip_count.aligned & (chip_count.position[2:0] == 3'd0);
  assign chip_index = chip_count.position[6:3];
  assign chip_frame_first = chip_write & chip_count.frame_aligned & (chip_count.position == 7'd0)
                            & (chip_count.symbol == 12'd0);
  // From phase 1 of the filter slot, where the restarted code is formed, to the write slot's phase 0.
  assign chip_frame_take = |(chip_entry & queue_take);

  // TRANSFORM WINDOW
  // A window opens in the slot after the last chip of a symbol that was counted whole while
  // aligned, and its deadline falls WINDOW_SLOTS later, where that symbol's first return chip is read.
  // Each window takes the other bank from the window before it, so the bank flips only after a
  // whole symbol, and a symbol after a cut one writes the cut one's bank.
  logic       window_opening;
  logic       window_active;
  logic       window_closing;
  logic [6:0] window_age;
  logic       window_start_slot;
  logic       window_deadline_slot;
  logic       window_active_load;
  logic [6:0] window_age_load;
  logic       window_bank_load;
  logic       window_start_slot_load;
  logic       window_deadline_slot_load;

  assign window_opening = chip_write & (chip_index == 4'd15);
  assign window_closing = window_active & (window_age == 7'(WINDOW_SLOTS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active_load <= 1'b0;
      window_age_load <= 7'd0;
      window_bank_load <= 1'b0;
      window_start_slot_load <= 1'b0;
      window_deadline_slot_load <= 1'b0;
    end else if (preparing_window) begin
      window_start_slot_load <= window_opening;
      window_deadline_slot_load <= window_closing;
      window_active_load <= window_active;
      window_age_load <= window_age;
      window_bank_load <= window_bank;
      if (window_opening) begin
        window_active_load <= 1'b1;
        window_age_load <= 7'd0;
        window_bank_load <= ~window_bank;
      end else if (window_closing) begin
        window_active_load <= 1'b0;
      end else if (window_active) begin
        window_age_load <= window_age + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_age <= 7'd0;
      window_bank <= 1'b0;
      window_start_slot <= 1'b0;
      window_deadline_slot <= 1'b0;
    end else if (accept) begin
      window_active <= window_active_load;
      window_age <= window_age_load;
      window_bank <= window_bank_load;
      window_start_slot <= window_start_slot_load;
      window_deadline_slot <= window_deadline_slot_load;
    end
  end

  assign window_start = window_start_slot & slot_start;
  assign window_deadline = window_deadline_slot & slot_start;

  // RETURN CHIPS
  // A symbol's return chips are valid only if its window ran. They are read from the close of that
  // window until the next window has closed, so while a later window is open they lie in the other
  // bank.
  logic symbol_windowed;
  logic symbol_windowed_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_windowed_load <= 1'b0;
    end else if (preparing_window) begin
      symbol_windowed_load <= symbol_windowed;
      if (slot_count >= 8'(RETURN_LAG) && return_next.position == 7'd0) begin
        symbol_windowed_load <= window_closing;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_windowed <= 1'b0;
    end else if (accept) begin
      symbol_windowed <= symbol_windowed_load;
    end
  end

  // DOWN PATH BANK
  assign chip_bank = ~window_bank;

  // UP PATH STROBES
  assign return_read = return_present & (return_count.position[2:0] == 3'd0);
  assign return_index = return_count.position[6:3];
  assign return_bank = window_bank ^ window_active;

  // After a misplaced strobe a read slot can meet a write slot. The write keeps the slot, and the
  // read goes ahead as a zero chip without its buffer access, so the interpolator stays in step.
  assign return_bank_valid = symbol_windowed & ~chip_write;
  assign return_frame_first = return_read & return_count.frame_aligned
                              & (return_count.position == 7'd0) & (return_count.symbol == 12'd0);

  assign interp_offset = interp_position;
  assign interp_next_offset = interp_position_load;

  // NEXT SLOT'S CHIP BUFFER READ
  // Prepared in phase 2 from the loads, so the chip buffer can register the first lane's read
  // address in the accept cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ahead <= 1'b0;
      read_ahead_bank <= 1'b0;
      read_ahead_index <= 4'd0;
    end else if (slot_cycle[2]) begin
      read_ahead <= return_present_load & (return_count_load.position[2:0] == 3'd0)
                    & symbol_windowed_load
                    & ~(chip_present_load & chip_count_load.aligned & (chip_count_load.position[2:0] == 3'd0));
      read_ahead_bank <= window_bank_load ^ window_active_load;
      read_ahead_index <= return_count_load.position[6:3];
    end
  end

  // DESCRAMBLER CATCH-UP
  // The generators step once a chip, so a strobe at sample t that cuts a symbol short leaves them
  // owing a shift for each chip that it cut. The descramblers make them up after phase 0 from slot
  // t + 23, after the last chip of the whole symbol before and ahead of the chip at t. The count
  // comes from the position of sample t - 1, found five samples on from the chip counter's next
  // sample, and a strobe in between leaves a one-chip symbol, which owes 15.
  // A restart drops what is owed, and shifts made ahead of it are lost, so the count starts again
  // in phase 1 of the restart slot with 15 for each strobe of the seven samples after the
  // restarting one, each of which ends a one-chip symbol. A restart that no frame strobe marks is
  // treated alike.
  logic [QUEUE_DEPTH-1:0] chip_code_entry;
  logic [QUEUE_DEPTH-1:0] chip_code_near;      // strobes of samples t - 6 to t - 1
  logic [3:0]             chip_cut_chip;       // chip of sample t - 1 in its symbol
  logic [3:0]             chip_code_owed;
  logic [5:0]             chip_restart_owed;
  logic                   chip_code_load;
  logic                   chip_code_shift;
  logic [5:0]             chip_code_skip;

  assign chip_code_entry = entries_aged(queue, 8'(CHIP_CODE_AGE));
  assign chip_code_near = entries_between(queue, 8'(CHIP_CODE_AGE + 1), 8'(CHIP_LAG - 1));
  assign chip_cut_chip = 4'((chip_next.position + 7'd5) >> 3);
  assign chip_code_owed = (|chip_code_near) ? 4'd15 : ~chip_cut_chip;
  assign chip_code_load = preparing_window & ((|chip_code_entry) | chip_frame_first);
  assign chip_code_shift = ~slot_start & (chip_code_skip != 6'd0) & ~chip_code_load;
  assign chip_code_step = slot_start ? chip_write : chip_code_shift;

  always_comb begin
    chip_restart_owed = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      chip_restart_owed += (chip_code_entry[i] | chip_code_near[i]) ? 6'd15 : 6'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_code_skip <= '0;
    end else if (chip_code_load) begin
      chip_code_skip <= chip_frame_first ? chip_restart_owed : chip_code_skip + 6'(chip_code_owed);
    end else if (chip_code_shift) begin
      chip_code_skip <= chip_code_skip - 6'd1;
    end
  end

  // RESCRAMBLER CATCH-UP
  // The rescramblers step at every return read, as the descramblers do at every chip write, and
  // make up the chips that a cut left out by the same count, taken from the strobe queue eight
  // slots ahead of the read of the chip at t. The shifts start after phase 0 of slot t + 220, after
  // the last read of the whole symbol before, and also take phase 0 of a slot without a read, so
  // even two one-chip symbols in a row are made up before the next symbol's first read. The chips
  // read in between belong to the cut symbols and are zero. A restart starts the count again with
  // 15 for each strobe of the eight samples after it.
  // A frame symbol cut within eight samples would leave too few cycles between its first read
  // and the next symbol's, so its restart is made early, in phase 1 of slot S + 220 with the frame
  // strobe's own count. The reads up to its first one, that one included, then neither restart
  // nor step, since their chips are zero or left undefined by the grid move.
  logic [QUEUE_DEPTH-1:0] return_code_entry;
  logic [QUEUE_DEPTH-1:0] return_restart_near; // strobes of samples S + 1 to S + 8
  logic                   return_restart_early;
  logic                   return_restart_made; // until the frame symbol's first read
  logic                   return_restart_read;
  logic [QUEUE_DEPTH-1:0] return_code_near;    // strobes of samples t - 7 to t - 1
  logic [3:0]             return_cut_chip;     // chip of sample t - 1 in its symbol
  logic [3:0]             return_code_owed;
  logic [5:0]             return_restart_owed;
  logic                   return_code_load;
  logic                   return_code_shift;
  logic [5:0]             return_code_skip;

  assign return_code_entry = entries_aged(queue, 8'(RETURN_CODE_AGE));
  assign return_code_near = entries_between(queue, 8'(RETURN_CODE_AGE + 1), 8'(RETURN_LAG - 1));
  assign return_cut_chip = 4'((return_next.position + 7'd6) >> 3);
  assign return_code_owed = (|return_code_near) ? 4'd15 : ~return_cut_chip;
  assign return_restart_near = entries_between(queue, 8'(RETURN_CODE_AGE - 8), 8'(RETURN_CODE_AGE - 1));
  assign return_restart_early = preparing_window & (|(return_code_entry & entry_frame)) & (|return_restart_near);
  assign return_restart_read = return_frame_first & ~return_restart_made;
  assign return_code_load = preparing_window & ((|return_code_entry) | return_restart_read);
  assign return_code_shift = ~(slot_start & return_read) & (return_code_skip != 6'd0) & ~return_code_load;
  assign return_code_step = (slot_start & return_read & ~return_restart_made) | return_code_shift
                            | return_restart_early;
  assign return_code_restart = (slot_start & return_restart_read) | return_restart_early;
  assign return_frame_take = return_restart_early ? |(return_code_entry & queue_take)
                                                  : |(return_entry & queue_take);

  always_comb begin
    return_restart_owed = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      return_restart_owed += (return_code_entry[i] | return_code_near[i]) ? 6'd15 : 6'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_code_skip <= '0;
    end else if (return_restart_early) begin
      return_code_skip <= '0;
    end else if (return_code_load) begin
      return_code_skip <= return_restart_read ? return_restart_owed : return_code_skip + 6'(return_code_owed);
    end else if (return_code_shift) begin
      return_code_skip <= return_code_skip - 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_restart_made <= 1'b0;
    end else if (return_restart_early) begin
      return_restart_made <= 1'b1;
    end else if (preparing_window & return_frame_first) begin
      return_restart_made <= 1'b0;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) (slot_cycle & (slot_cycle - 3'd1)) == 3'd0);

  // Complete symbols are at least 121 slots apart and a window lasts 77.
  assert property (@(posedge clk) !(accept && window_opening && window_active));

  // A set is never taken while the set before it still travels. Stage 0 waits for take_ready, and
  // stage 1 takes only the sets that stage 0 took, at the same frames.
  assert property (@(posedge clk) !(taken && |(queue_take & ~entry_free)));

  // Four kept strobes in 256 samples bound what is owed to well within the catch-up counters.
  assert property (@(posedge clk) !(chip_code_load && !chip_frame_first
                                    && 7'(chip_code_skip) + 7'(chip_code_owed) > 7'd63));
  assert property (@(posedge clk) !(return_code_load && !return_restart_read
                                    && 7'(return_code_skip) + 7'(return_code_owed) > 7'd63));

endmodule
