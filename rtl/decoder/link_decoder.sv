// =============================================================================
// link_decoder.sv    Fragment checks and tree decoding for one link
// =============================================================================

module link_decoder (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // link FIFO read port
  input  logic        char_valid,
  output logic        char_ready,
  input  logic        char_k,
  input  logic [7:0]  char_data,
  input  logic        link_trained,
  output logic        flush,
  input  logic        flush_done,

  // time and configuration
  input  logic [3:0]  link_number,
  input  logic [31:0] crossing_current,
  input  logic [31:0] crossing_previous,
  input  logic [7:0]  reset_count,
  input  logic        previous_open,
  input  logic [15:0] latency_max,
  input  logic [15:0] margin,
  input  logic [15:0] window,

  // header
  output logic        head_valid,
  input  logic        head_ready,
  output logic [39:0] head_id,
  output logic        head_previous,
  output logic        head_truncated,

  // hits
  output logic [1:0]  hit_valid,
  input  logic        hit_ready,
  output logic [16:0] hit_addr0,
  output logic [16:0] hit_addr1,

  // end
  output logic        end_valid,
  input  logic        end_ready,
  output logic        end_dropped,
  output logic [3:0]  end_cause,

  // status
  output logic        link_idle,
  output logic        drop_valid,
  output logic [3:0]  drop_cause,
  output logic        lost,
  output logic [15:0] latency
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [7:0] K_COMMA = 8'hBC;
  localparam logic [7:0] K_SOF   = 8'hFB;
  localparam logic [7:0] K_EOF   = 8'hFD;
  localparam logic [7:0] K_ERROR = 8'hFE;

  localparam logic [3:0] CAUSE_HEADER_CRC  = 4'd1;
  localparam logic [3:0] CAUSE_SOURCE      = 4'd2;
  localparam logic [3:0] CAUSE_EPOCH       = 4'd3;
  localparam logic [3:0] CAUSE_WINDOW      = 4'd4;
  localparam logic [3:0] CAUSE_PAYLOAD_CRC = 4'd5;
  localparam logic [3:0] CAUSE_CODE        = 4'd6;
  localparam logic [3:0] CAUSE_CUT         = 4'd7;
  localparam logic [3:0] CAUSE_TREE        = 4'd8;
  localparam logic [3:0] CAUSE_HITS        = 4'd9;

  typedef enum logic [3:0] {
    IDLE, HEADER, EPOCH, LATENCY, REACH, LIMIT, PUBLISH, PAYLOAD, FINISH, SKIP
  } state_t;

  // Next states chosen by a condition are cast, because Icarus Verilog 13
  // refuses a conditional expression on the enum without it.
  state_t state;

  // ---------------------------------------------------------------------------
  // FIFO flush
  // ---------------------------------------------------------------------------

  // Flush on reset and whenever the receiver loses the link. A request is
  // held until flush_done of the previous flush has dropped, so a stale
  // acknowledge is never taken.
  logic trained_seen;
  logic flush_wanted;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      flush        <= 1'b1;
      flush_wanted <= 1'b0;
      trained_seen <= 1'b0;
    end else begin
      trained_seen <= link_trained;
      if (trained_seen && !link_trained) flush_wanted <= 1'b1;
      if (flush && flush_done) begin
        flush <= 1'b0;
      end else if (!flush && !flush_done && (flush_wanted || (trained_seen && !link_trained))) begin
        flush        <= 1'b1;
        flush_wanted <= 1'b0;
      end
    end
  end

  logic reading;
  assign reading = !flush && !flush_done;

  // ---------------------------------------------------------------------------
  // Character classes
  // ---------------------------------------------------------------------------

  logic is_data, is_sof, is_eof, is_comma, is_error;
  assign is_data  = !char_k;
  assign is_sof   = char_k && char_data == K_SOF;
  assign is_eof   = char_k && char_data == K_EOF;
  assign is_comma = char_k && char_data == K_COMMA;
  assign is_error = char_k && char_data == K_ERROR;

  logic sof_waiting;
  assign sof_waiting = reading && char_valid && is_sof;

  // ---------------------------------------------------------------------------
  // CRCs
  // ---------------------------------------------------------------------------

  // Each CRC register holds the value before its last eight shifts. The
  // shifts are invertible, so the register is zero exactly when the CRC is,
  // and every flip-flop sees at most one data bit.
  function automatic logic [7:0] crc8_shift(input logic [7:0] crc);
    logic [7:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = c[7] ? (c << 1) ^ 8'h07 : c << 1;
    return c;
  endfunction

  function automatic logic [15:0] crc16_shift(input logic [15:0] crc);
    logic [15:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = c[15] ? (c << 1) ^ 16'h1021 : c << 1;
    return c;
  endfunction

  // eight shifts of 0x1E0C give the initial value 0xFFFF
  localparam logic [15:0] CRC16_START = 16'h1E0C;

  logic [7:0]  crc8;
  logic [15:0] crc16;
  logic        crc_start;
  logic        crc_data;

  always_ff @(posedge clk_core) begin
    if (crc_start) begin
      crc8  <= '0;
      crc16 <= CRC16_START;
    end else if (crc_data) begin
      crc8  <= crc8_shift(crc8) ^ char_data;
      crc16 <= crc16_shift(crc16) ^ {char_data, 8'h00};
    end
  end

  // ---------------------------------------------------------------------------
  // Payload delay line
  // ---------------------------------------------------------------------------

  // The last two characters before EOF are C0 and C1, so a payload byte is
  // passed to the walk only once two more data characters have followed it.
  logic [7:0] delay_near, delay_far;
  logic [1:0] delay_fill;
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_ready;
  logic       byte_free;

  assign byte_free = !byte_valid || byte_ready;

  // ---------------------------------------------------------------------------
  // Walk and lanes
  // ---------------------------------------------------------------------------

  logic        walk_start;
  logic        payload_end;
  logic        hold;
  logic        rec_valid;
  logic [12:0] rec_prefix;
  logic [4:1]  rec_lower, rec_upper;
  logic [11:0] rec_near;
  logic [2:0]  rec_count;
  logic        walk_end, tree_bad, too_many;
  logic        aborted;
  logic        lanes_empty;

  decoder_walk walk (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .start       (walk_start || aborted),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .byte_ready  (byte_ready),
    .payload_end (payload_end),
    .hold        (hold),
    .rec_valid   (rec_valid),
    .rec_prefix  (rec_prefix),
    .rec_lower   (rec_lower),
    .rec_upper   (rec_upper),
    .rec_near    (rec_near),
    .rec_count   (rec_count),
    .walk_end    (walk_end),
    .tree_bad    (tree_bad),
    .too_many    (too_many)
  );

  decoder_lanes lanes (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clear       (aborted),
    .rec_valid   (rec_valid && !aborted),
    .rec_prefix  (rec_prefix),
    .rec_lower   (rec_lower),
    .rec_upper   (rec_upper),
    .rec_near    (rec_near),
    .rec_count   (rec_count),
    .hold        (hold),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .hit_addr0   (hit_addr0),
    .hit_addr1   (hit_addr1),
    .empty       (lanes_empty)
  );

  // ---------------------------------------------------------------------------
  // Header fields and checks
  // ---------------------------------------------------------------------------

  logic [1:0]  header_count;
  logic [15:0] event_id;
  logic [7:0]  header_h2;
  logic [7:0]  reset_seen;

  // The reset count of the previous epoch is decremented bit by bit, which
  // yosys maps to LUTs where it would give a subtraction a carry chain.
  logic [7:0] zeros_below;
  logic [7:0] reset_before;
  always_comb
    for (int i = 0; i < 8; i++) zeros_below[i] = (reset_count & 8'((1 << i) - 1)) == 8'd0;
  assign reset_before = reset_count ^ zeros_below;

  logic epoch_current, epoch_previous, source_bad;
  assign epoch_current  = header_h2[7:5] == reset_count[2:0];
  assign epoch_previous = previous_open && header_h2[7:5] == reset_before[2:0];
  assign source_bad     = header_h2[4:1] != link_number;

  // Sections 8.2 and 8.4 with L lowered first. For L >= M the extended ID is
  // then T minus the 16-bit distance, and the window test reduces to a
  // distance of at most L + W. One subtraction gives the distance, the upper
  // ID bits and, in the guard bit, the borrow past the start of the epoch.
  logic [31:0] crossing;
  logic [15:0] id_middle;
  logic [15:0] behind;
  logic [7:0]  id_high;
  logic        after_start;
  logic [16:0] lowered;
  logic [16:0] reach;
  logic        lower;
  logic        in_window;

  assign crossing       = epoch_current ? crossing_current : crossing_previous;
  assign head_id        = {id_high, id_middle, event_id};
  assign head_truncated = header_h2[0];

  // The REACH sums and the LIMIT compares share one adder on the latency and
  // one on the distance. A compare adds the inverted operand, so its carry
  // is set exactly when the other operand is larger.
  logic [17:0] latency_sum, behind_sum;
  assign latency_sum = {2'b0, latency} + {1'b0, state == REACH ? {1'b0, window} : ~lowered};
  assign behind_sum  = {2'b0, behind}  + {1'b0, state == REACH ? {1'b0, margin} : ~reach};

  always_ff @(posedge clk_core) begin
    case (state)
      EPOCH: begin
        {after_start, id_middle, behind} <= {1'b1, crossing} - {17'd0, event_id};
        id_high       <= reset_count ^ (zeros_below & {8{!epoch_current}});
        head_previous <= !epoch_current;
      end
      REACH: begin
        lowered <= behind_sum[16:0];
        reach   <= latency_sum[16:0];
      end
      LIMIT: begin
        lower     <= latency_sum[17];
        in_window <= !behind_sum[17];
      end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Fragment state
  // ---------------------------------------------------------------------------

  logic       comma_seen;
  logic       eof_seen;
  logic       short_body;
  logic       code_bad;
  logic       cut;
  logic       stale;
  logic [3:0] cause;
  logic [3:0] drop_code;

  // A code error or a cut leaves no usable CRC, so both rank above it, and
  // the rest follow the cause numbering.
  always_comb begin
    cause = '0;
    if (stale)                             cause = CAUSE_WINDOW;
    else if (code_bad)                     cause = CAUSE_CODE;
    else if (cut)                          cause = CAUSE_CUT;
    else if (short_body || crc16 != 16'h0) cause = CAUSE_PAYLOAD_CRC;
    else if (tree_bad)                     cause = CAUSE_TREE;
    else if (too_many)                     cause = CAUSE_HITS;
  end

  // cause of a drop decided in this state, registered with drop_valid
  always_comb begin
    case (state)
      HEADER:  drop_code = flush || sof_waiting ? CAUSE_CUT : CAUSE_HEADER_CRC;
      EPOCH:   drop_code = crc8 != 8'h0 ? CAUSE_HEADER_CRC : source_bad ? CAUSE_SOURCE : CAUSE_EPOCH;
      PUBLISH: drop_code = CAUSE_WINDOW;
      default: drop_code = cause;
    endcase
  end

  // The cause flags hold still from the end offer until it is taken, so the
  // end fields are read from them directly.
  assign end_cause   = cause;
  assign end_dropped = cause != 4'd0;

  always_comb begin
    char_ready = 1'b0;
    if (reading && char_valid) begin
      case (state)
        IDLE:         char_ready = 1'b1;
        HEADER, SKIP: char_ready = !is_sof;
        PAYLOAD:      char_ready = is_data ? (delay_fill != 2'd2 || byte_free) : !is_sof;
        default:      char_ready = 1'b0;
      endcase
    end
  end

  logic taken;
  assign taken       = char_ready;
  assign crc_start   = state == IDLE && taken && is_sof;
  assign crc_data    = (state == HEADER || state == PAYLOAD) && taken && is_data;
  assign payload_end = eof_seen && !byte_valid;

  always_ff @(posedge clk_core) begin
    drop_cause <= drop_code;
    if (!rst_core_n) begin
      state        <= IDLE;
      comma_seen   <= 1'b0;
      eof_seen     <= 1'b0;
      short_body   <= 1'b0;
      code_bad     <= 1'b0;
      cut          <= 1'b0;
      stale        <= 1'b0;
      aborted      <= 1'b0;
      walk_start   <= 1'b1;
      delay_fill   <= '0;
      byte_valid   <= 1'b0;
      header_count <= '0;
      head_valid   <= 1'b0;
      end_valid    <= 1'b0;
      drop_valid   <= 1'b0;
    end else begin
      walk_start <= 1'b0;
      drop_valid <= 1'b0;
      if (byte_valid && byte_ready) byte_valid <= 1'b0;

      case (state)

        IDLE: begin
          if (taken && is_comma) comma_seen <= 1'b1;
          if (taken && is_error) comma_seen <= 1'b0;
          if (taken && is_sof) begin
            comma_seen   <= 1'b0;
            header_count <= '0;
            eof_seen     <= 1'b0;
            short_body   <= 1'b0;
            code_bad     <= 1'b0;
            cut          <= 1'b0;
            stale        <= 1'b0;
            aborted      <= 1'b0;
            delay_fill   <= '0;
            state        <= HEADER;
          end
        end

        // H0 to H3
        HEADER: begin
          if (flush || sof_waiting) begin
            drop_valid <= 1'b1;
            state      <= IDLE;
          end else if (taken && char_k) begin
            // the header cannot be checked, whatever the character was
            drop_valid <= 1'b1;
            state      <= state_t'(is_eof ? IDLE : SKIP);
          end else if (taken) begin
            header_count <= header_count + 2'd1;
            if (header_count == 2'd3) state <= EPOCH;
          end
        end

        // header CRC, source and epoch
        EPOCH: begin
          // A reset after H3 cuts a complete header, which is still checked
          // and published so that its event carries the dropped flag.
          if (flush) cut <= 1'b1;
          if (crc8 != 8'h0 || source_bad || (!epoch_current && !epoch_previous)) begin
            drop_valid <= 1'b1;
            state      <= state_t'(flush ? IDLE : SKIP);
          end else begin
            state <= LATENCY;
          end
        end

        // on through REACH and LIMIT to PUBLISH
        LATENCY, REACH, LIMIT: begin
          if (flush) cut <= 1'b1;
          state <= state_t'(state + 4'd1);
        end

        // A header behind the window is still published, and its fragment
        // ends dropped without its payload. The aligner can reach that event
        // only after the window has passed it, and a silent drop would let the
        // link's next header close the event as if the link had no hits.
        // Only an extension before the start of the epoch has no event to
        // flag. A flush after the header is offered cuts the fragment off.
        PUBLISH: begin
          if (flush) cut <= 1'b1;
          if (!head_valid) begin
            if (!after_start) begin
              drop_valid <= 1'b1;
              state      <= state_t'(flush || cut ? IDLE : SKIP);
            end else begin
              head_valid <= 1'b1;
              stale      <= !(lower || in_window);
            end
          end else if (head_ready) begin
            head_valid <= 1'b0;
            walk_start <= 1'b1;
            if (flush || cut) begin
              aborted <= 1'b1;
              state   <= FINISH;
            end else if (stale) begin
              aborted <= 1'b1;
              state   <= SKIP;
            end else begin
              state <= PAYLOAD;
            end
          end
        end

        PAYLOAD: begin
          if (flush || sof_waiting) begin
            cut     <= 1'b1;
            aborted <= 1'b1;
            state   <= FINISH;
          end else if (taken && is_data) begin
            if (delay_fill == 2'd2) byte_valid <= 1'b1;
            else                    delay_fill <= delay_fill + 2'd1;
          end else if (taken && is_eof) begin
            eof_seen   <= 1'b1;
            short_body <= delay_fill != 2'd2;
            state      <= FINISH;
          end else if (taken) begin
            // a comma here is as wrong as K30.7 or an unused character
            code_bad <= 1'b1;
            aborted  <= 1'b1;
            state    <= SKIP;
          end
        end

        // wait for the walk and the lanes, then report the end
        FINISH: begin
          if (!end_valid) begin
            if ((aborted || walk_end) && lanes_empty) end_valid <= 1'b1;
          end else if (end_ready) begin
            end_valid  <= 1'b0;
            state      <= IDLE;
            aborted    <= 1'b0;
            byte_valid <= 1'b0;
            walk_start <= 1'b1;
            drop_valid <= end_dropped;
          end
        end

        // discard up to EOF, or up to an SOF that starts the next fragment
        SKIP: begin
          if (reading && char_valid && (is_eof || is_sof)) state <= state_t'(aborted ? FINISH : IDLE);
        end

        default: state <= IDLE;
      endcase
    end
  end

  // header fields, reset count and payload delay line
  always_ff @(posedge clk_core) begin
    reset_seen <= reset_count;
    if (crc_data && state == HEADER) begin
      case (header_count)
        2'd0:    event_id[15:8] <= char_data;
        2'd1:    event_id[7:0]  <= char_data;
        2'd2:    header_h2      <= char_data;
        default: ;
      endcase
    end
    if (crc_data && state == PAYLOAD) begin
      delay_near <= char_data;
      delay_far  <= delay_near;
      if (delay_fill == 2'd2) byte_data <= delay_far;
    end
  end

  // ---------------------------------------------------------------------------
  // Lost fragments
  // ---------------------------------------------------------------------------

  // An error marker between fragments can stand for a lost SOF or for
  // whole fragments lost to a full FIFO, and a header that cannot be read
  // hides its ID. Either is reported, so that the events up to the next
  // published header are flagged on this link. A marker inside a published
  // fragment is not reported, because a code error there loses nothing else
  // and the FIFO writes the same marker for both.
  logic header_unreadable;
  assign header_unreadable = (state == HEADER && !flush && !sof_waiting && taken && char_k)
                             || (state == EPOCH && crc8 != 8'h0);

  always_ff @(posedge clk_core)
    lost <= rst_core_n && link_trained && ((state == IDLE && taken && is_error) || header_unreadable);

  // ---------------------------------------------------------------------------
  // Link latency
  // ---------------------------------------------------------------------------

  // A header that lowers the latency in the cycle of an event-ID reset keeps
  // its value, because it was extended with it.
  logic lowering;
  assign lowering = rst_core_n && state == PUBLISH && !head_valid && lower;

  always_ff @(posedge clk_core) begin
    if (lowering)                                       latency <= lowered[15:0];
    else if (!rst_core_n || reset_seen != reset_count)  latency <= latency_max;
  end

  // ---------------------------------------------------------------------------
  // Idle status
  // ---------------------------------------------------------------------------

  assign link_idle = state == IDLE && comma_seen && !char_valid && reading;

endmodule
