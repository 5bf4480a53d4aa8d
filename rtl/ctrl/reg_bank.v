// Register bank
`include "regmap.vh"

`default_nettype none

module reg_bank (
    input  wire         clk,
    input  wire         reset,

    // register bus
    input  wire [14:0]  spi_address,
    input  wire         read,
    output reg  [31:0]  read_data,
    input  wire         read_done,
    input  wire         write,
    input  wire [31:0]  spi_write_data,
    output wire [7:0]   spi_status,

    // loader writes, which must avoid the cycles of read and read_done. A loader write
    // to TABLE_DATA takes bits 35:32 of the entry from loader_data, not TABLE_DATA_HIGH.
    input  wire         loader_write,
    input  wire [14:0]  loader_address,
    input  wire [35:0]  loader_data,
    input  wire         loader_restore,
    output wire         sweep_done,

    // status levels
    input  wire         loader_busy,
    input  wire         crc_error,
    input  wire         loaded,
    input  wire         pll_locked,
    input  wire [3:0]   rx_locked,
    input  wire [3:0]   camera_lost,
    input  wire [3:0]   camera_live,
    input  wire [3:0]   clock_present,
    input  wire [15:0]  rx_state,
    input  wire [3:0]   applied_enable,
    input  wire [43:0]  flicker_active_tiles,

    // event pulses
    input  wire [3:0]   row_dropped,
    input  wire [3:0]   tx_underrun,
    input  wire [3:0]   frame_sent,
    input  wire         load_done,
    input  wire [3:0]   stats_done,

    // table write ports
    output reg  [3:0]   table_write,
    output reg  [15:0]  table_id,
    output reg  [47:0]  table_address,
    output reg  [143:0] table_data,

    // sensor I2C commands
    output reg  [3:0]   i2c_start,
    output reg  [3:0]   i2c_read,
    output reg  [3:0]   i2c_wide,
    output reg  [27:0]  i2c_device,
    output reg  [63:0]  i2c_register,
    output reg  [63:0]  i2c_data,
    input  wire [3:0]   i2c_busy,
    input  wire [3:0]   i2c_done,
    input  wire [3:0]   i2c_nack,
    input  wire [3:0]   i2c_timeout,
    input  wire [63:0]  i2c_read_data,

    // statistics window
    output wire [31:0]  stats_index,
    input  wire [127:0] stats_data,

    // commands
    output reg          reload,
    output reg          timing_restart,

    // settings, resets and interrupt
    output wire [`REGMAP_SETTINGS_WIDTH-1:0] settings,
    output wire         settings_hold,
    output reg  [3:0]   reset_rx,
    output reg  [3:0]   reset_pipeline,
    output reg  [3:0]   reset_tx,
    output reg          reset_control,
    output reg          irq_n
);
    localparam integer CAMERAS = `REGMAP_CAMERAS;
    localparam integer GLOBAL_WORDS = `REGMAP_GLOBAL_WORDS;
    localparam integer CAMERA_WORDS = `REGMAP_CAMERA_WORDS;
    localparam integer GLOBAL_BITS = 32 * GLOBAL_WORDS;
    localparam integer CAMERA_BITS = 32 * CAMERA_WORDS;
    localparam [GLOBAL_BITS-1:0] GLOBAL_RW_MASK = `REGMAP_GLOBAL_RW_MASK;
    localparam [GLOBAL_BITS-1:0] GLOBAL_RW_RESET = `REGMAP_GLOBAL_RW_RESET;
    localparam [GLOBAL_BITS-1:0] GLOBAL_RO_CONSTANT = `REGMAP_GLOBAL_RO_CONSTANT;
    localparam [CAMERA_BITS-1:0] CAMERA_RW_MASK = `REGMAP_CAMERA_RW_MASK;
    localparam [CAMERA_BITS-1:0] CAMERA_RW_RESET = `REGMAP_CAMERA_RW_RESET;
    localparam [CAMERA_BITS-1:0] CAMERA_RO_CONSTANT = `REGMAP_CAMERA_RO_CONSTANT;

    // share the bus with the loader
    wire [14:0] address = loader_write ? loader_address : spi_address;
    wire [31:0] write_data = loader_write ? loader_data[31:0] : spi_write_data;
    wire clear = reset | loader_restore;

    // decode the address
    localparam integer CAMERA_SHIFT = `REGMAP_CAMERA_SHIFT;
    localparam [14:0] GLOBAL_END = GLOBAL_WORDS[14:0];
    localparam [14-CAMERA_SHIFT:0] CAMERA_FIRST = `REGMAP_CAMERA_FIRST;
    localparam [14-CAMERA_SHIFT:0] CAMERA_COUNT = CAMERAS[14-CAMERA_SHIFT:0];
    localparam [CAMERA_SHIFT-1:0] CAMERA_END = CAMERA_WORDS[CAMERA_SHIFT-1:0];
    wire [14-CAMERA_SHIFT:0] window = address[14:CAMERA_SHIFT];
    wire [CAMERA_SHIFT-1:0] offset = address[CAMERA_SHIFT-1:0];
    wire [14-CAMERA_SHIFT:0] camera_window = window - CAMERA_FIRST;
    wire global_hit = address < GLOBAL_END;
    wire camera_hit = window >= CAMERA_FIRST && camera_window < CAMERA_COUNT && offset < CAMERA_END;
    wire [1:0] camera = camera_window[1:0];
    wire [5:0] camera_word = offset[5:0];
    wire [4:0] global_word = address[4:0];

    wire at_table_data = camera_hit && camera_word == `REGMAP_OFFSET_TABLE_DATA;
    wire at_i2c_command = camera_hit && camera_word == `REGMAP_OFFSET_I2C_COMMAND;
    wire at_stats_data = camera_hit && camera_word == `REGMAP_OFFSET_STATS_DATA;
    wire at_dropped_rows = camera_hit && camera_word == `REGMAP_OFFSET_DROPPED_ROWS;
    wire at_irq_status = global_hit && global_word == `REGMAP_ADDR_IRQ_STATUS;
    wire at_reset = global_hit && global_word == `REGMAP_ADDR_RESET;
    wire at_command = global_hit && global_word == `REGMAP_ADDR_COMMAND;

    // register storage
    reg [GLOBAL_BITS-1:0] global_registers;
    reg [CAMERAS*CAMERA_BITS-1:0] camera_registers;

    // per-camera flags
    wire [CAMERAS-1:0] camera_selected;
    wire [CAMERAS-1:0] camera_enable;
    genvar c;
    generate
        for (c = 0; c < CAMERAS; c = c + 1) begin : camera_flag
            assign camera_selected[c] = camera_hit && camera == c;
            assign camera_enable[c] =
                camera_registers[CAMERA_BITS*c + 32*`REGMAP_OFFSET_CAM_CTRL + `REGMAP_CAM_CTRL_ENABLE];
        end
    endgenerate

    // refuse writes that would meet the loader, a live table or a busy I2C master
    wire table_guard = |(camera_selected & (camera_enable | applied_enable));
    wire i2c_guard = |(camera_selected & (i2c_busy | i2c_start));
    wire sweeping;
    wire restart_guard = write_data[`REGMAP_COMMAND_RESTART_TIMING] & |applied_enable;
    wire refused = loader_busy | sweeping | (at_table_data & table_guard) | (at_i2c_command & i2c_guard)
                 | (at_command & restart_guard);
    wire accept = (write & ~refused) | loader_write;
    wire table_accept = accept & at_table_data;
    wire i2c_accept = accept & at_i2c_command;
    wire stats_advance = read_done & at_stats_data;

    // write global registers
    genvar w;
    generate
        for (w = 0; w < GLOBAL_WORDS; w = w + 1) begin : global_word_write
            always @(posedge clk)
                if (clear)
                    global_registers[32*w +: 32] <= GLOBAL_RW_RESET[32*w +: 32];
                else if (accept && global_hit && global_word == w)
                    global_registers[32*w +: 32] <= write_data & GLOBAL_RW_MASK[32*w +: 32];
        end
    endgenerate

    settings_pack pack (
        .global_registers(global_registers),
        .camera_registers(camera_registers),
        .settings(settings)
    );

    assign settings_hold = global_registers[32*`REGMAP_ADDR_SETTINGS_HOLD + `REGMAP_SETTINGS_HOLD_HOLD];

    // camera registers and ports
    reg tables_dirty;
    reg [32*CAMERAS-1:0] camera_read;

    generate
        for (c = 0; c < CAMERAS; c = c + 1) begin : camera_logic
            localparam integer BASE = CAMERA_BITS*c;
            localparam integer TABLE_ADDR = BASE + 32*`REGMAP_OFFSET_TABLE_ADDR;
            localparam integer TABLE_DATA_HIGH = BASE + 32*`REGMAP_OFFSET_TABLE_DATA_HIGH;
            localparam integer I2C_TARGET = BASE + 32*`REGMAP_OFFSET_I2C_TARGET;
            localparam integer STATS_INDEX = BASE + 32*`REGMAP_OFFSET_STATS_INDEX;
            wire here = camera_selected[c];

            // write the storage words
            for (w = 0; w < CAMERA_WORDS; w = w + 1) begin : word
                wire selected = accept && here && camera_word == w;
                if (w == `REGMAP_OFFSET_TABLE_ADDR) begin : table_index
                    // advance INDEX after each accepted table write
                    always @(posedge clk)
                        if (clear)
                            camera_registers[BASE + 32*w +: 32] <= CAMERA_RW_RESET[32*w +: 32];
                        else if (selected)
                            camera_registers[BASE + 32*w +: 32] <= write_data & CAMERA_RW_MASK[32*w +: 32];
                        else if (table_accept && here)
                            camera_registers[TABLE_ADDR + `REGMAP_TABLE_ADDR_INDEX +: `REGMAP_TABLE_ADDR_INDEX_WIDTH] <=
                                camera_registers[TABLE_ADDR + `REGMAP_TABLE_ADDR_INDEX +: `REGMAP_TABLE_ADDR_INDEX_WIDTH]
                                + 1'b1;
                end else if (w == `REGMAP_OFFSET_STATS_INDEX) begin : stats_window
                    // advance INDEX after each complete read of STATS_DATA
                    always @(posedge clk)
                        if (clear)
                            camera_registers[BASE + 32*w +: 32] <= CAMERA_RW_RESET[32*w +: 32];
                        else if (selected)
                            camera_registers[BASE + 32*w +: 32] <= write_data & CAMERA_RW_MASK[32*w +: 32];
                        else if (stats_advance && here)
                            camera_registers[STATS_INDEX + `REGMAP_STATS_INDEX_INDEX +: `REGMAP_STATS_INDEX_INDEX_WIDTH] <=
                                camera_registers[STATS_INDEX + `REGMAP_STATS_INDEX_INDEX +: `REGMAP_STATS_INDEX_INDEX_WIDTH]
                                + 1'b1;
                end else begin : plain
                    always @(posedge clk)
                        if (clear)
                            camera_registers[BASE + 32*w +: 32] <= CAMERA_RW_RESET[32*w +: 32];
                        else if (selected)
                            camera_registers[BASE + 32*w +: 32] <= write_data & CAMERA_RW_MASK[32*w +: 32];
                end
            end

            // drive the table write port
            always @(posedge clk)
                if (reset) begin
                    table_write[c] <= 1'b0;
                    table_id[4*c +: 4] <= 4'd0;
                    table_address[12*c +: 12] <= 12'd0;
                    table_data[36*c +: 36] <= 36'd0;
                end else begin
                    table_write[c] <= table_accept & here;
                    if (table_accept && here) begin
                        table_id[4*c +: 4] <= camera_registers[TABLE_ADDR + `REGMAP_TABLE_ADDR_TABLE +: 4];
                        table_address[12*c +: 12] <= camera_registers[TABLE_ADDR + `REGMAP_TABLE_ADDR_INDEX +: 12];
                        table_data[36*c +: 36] <= {loader_write ? loader_data[35:32]
                            : camera_registers[TABLE_DATA_HIGH + `REGMAP_TABLE_DATA_HIGH_DATA +: 4], write_data};
                    end
                end

            // start an I2C command with the target fields it was written against
            always @(posedge clk)
                if (reset) begin
                    i2c_start[c] <= 1'b0;
                    i2c_read[c] <= 1'b0;
                    i2c_wide[c] <= 1'b0;
                    i2c_device[7*c +: 7] <= 7'd0;
                    i2c_register[16*c +: 16] <= 16'd0;
                    i2c_data[16*c +: 16] <= 16'd0;
                end else begin
                    i2c_start[c] <= i2c_accept & here;
                    if (i2c_accept && here) begin
                        i2c_read[c] <= write_data[`REGMAP_I2C_COMMAND_READ];
                        i2c_data[16*c +: 16] <= write_data[`REGMAP_I2C_COMMAND_DATA +: 16];
                        i2c_wide[c] <= camera_registers[I2C_TARGET + `REGMAP_I2C_TARGET_WIDE];
                        i2c_device[7*c +: 7] <= camera_registers[I2C_TARGET + `REGMAP_I2C_TARGET_DEVICE +: 7];
                        i2c_register[16*c +: 16] <= camera_registers[I2C_TARGET + `REGMAP_I2C_TARGET_REGISTER +: 16];
                    end
                end

            assign stats_index[8*c +: 8] = camera_registers[STATS_INDEX + `REGMAP_STATS_INDEX_INDEX +: 8];

            // assemble the words that are not read from a RAM
            reg [CAMERA_BITS-1:0] view;

            always @(*) begin
                view = CAMERA_RO_CONSTANT;
                view[32*`REGMAP_OFFSET_TABLE_ADDR +: 32] = camera_registers[TABLE_ADDR +: 32];
                view[32*`REGMAP_OFFSET_STATS_INDEX +: 32] = camera_registers[STATS_INDEX +: 32];
                view[32*`REGMAP_OFFSET_CAM_STATUS + `REGMAP_CAM_STATUS_RX_LOCKED] = rx_locked[c];
                view[32*`REGMAP_OFFSET_CAM_STATUS + `REGMAP_CAM_STATUS_LOST] = camera_lost[c];
                view[32*`REGMAP_OFFSET_CAM_STATUS + `REGMAP_CAM_STATUS_LIVE] = camera_live[c];
                view[32*`REGMAP_OFFSET_CAM_STATUS + `REGMAP_CAM_STATUS_CLOCK_PRESENT] = clock_present[c];
                view[32*`REGMAP_OFFSET_CAM_STATUS + `REGMAP_CAM_STATUS_RX_STATE +: 4] = rx_state[4*c +: 4];
                view[32*`REGMAP_OFFSET_CAM_STATUS + `REGMAP_CAM_STATUS_ENABLED] = applied_enable[c];
                view[32*`REGMAP_OFFSET_I2C_STATUS + `REGMAP_I2C_STATUS_BUSY] = i2c_busy[c];
                view[32*`REGMAP_OFFSET_I2C_STATUS + `REGMAP_I2C_STATUS_NACK] = i2c_nack[c];
                view[32*`REGMAP_OFFSET_I2C_STATUS + `REGMAP_I2C_STATUS_TIMEOUT] = i2c_timeout[c];
                view[32*`REGMAP_OFFSET_I2C_STATUS + `REGMAP_I2C_STATUS_READ_DATA +: 16] = i2c_read_data[16*c +: 16];
                view[32*`REGMAP_OFFSET_STATS_DATA +: 32] = stats_data[32*c +: 32];
                view[32*`REGMAP_OFFSET_FLICKER_STATUS + `REGMAP_FLICKER_STATUS_ACTIVE_TILES +: 11] =
                    flicker_active_tiles[11*c +: 11];
                camera_read[32*c +: 32] = view[32*camera_word +: 32];
            end
        end
    endgenerate

    // a complete load makes the tables match the image again
    always @(posedge clk)
        if (reset || (load_done && loaded))
            tables_dirty <= 1'b0;
        else if (table_accept)
            tables_dirty <= 1'b1;

    // collect interrupt events
    reg crc_error_last;
    reg [3:0] lost_last;
    reg [31:0] irq_events;
    reg [31:0] irq_status;

    always @(posedge clk)
        if (reset) begin
            crc_error_last <= 1'b0;
            lost_last <= 4'd0;
        end else begin
            crc_error_last <= crc_error;
            lost_last <= camera_lost;
        end

    always @(*) begin
        irq_events = 32'd0;
        irq_events[`REGMAP_IRQ_STATUS_WRITE_REFUSED] = write & refused;
        irq_events[`REGMAP_IRQ_STATUS_CRC_ERROR] = crc_error & ~crc_error_last;
        irq_events[`REGMAP_IRQ_STATUS_LOAD_DONE] = load_done;
        irq_events[`REGMAP_IRQ_STATUS_LOST +: 4] = camera_lost & ~lost_last;
        irq_events[`REGMAP_IRQ_STATUS_RELOCKED +: 4] = ~camera_lost & lost_last;
        irq_events[`REGMAP_IRQ_STATUS_ROW_DROPPED +: 4] = row_dropped;
        irq_events[`REGMAP_IRQ_STATUS_TX_UNDERRUN +: 4] = tx_underrun;
        irq_events[`REGMAP_IRQ_STATUS_I2C_DONE +: 4] = i2c_done;
        irq_events[`REGMAP_IRQ_STATUS_STATS_DONE +: 4] = stats_done;
    end

    // keep events sticky, and let an event win over a clear in the same cycle
    wire [31:0] irq_clear = (accept && at_irq_status) ? write_data : 32'd0;
    wire [31:0] irq_enable = global_registers[32*`REGMAP_ADDR_IRQ_ENABLE +: 32];
    wire irq_pending = |(irq_status & irq_enable);

    always @(posedge clk)
        if (reset) begin
            irq_status <= 32'd0;
            irq_n <= 1'b1;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq_n <= ~irq_pending;
        end

    // pulse the reset requests for one cycle
    always @(posedge clk)
        if (reset || !(accept && at_reset)) begin
            reset_rx <= 4'd0;
            reset_pipeline <= 4'd0;
            reset_tx <= 4'd0;
            reset_control <= 1'b0;
        end else begin
            reset_rx <= write_data[`REGMAP_RESET_RX +: 4];
            reset_pipeline <= write_data[`REGMAP_RESET_PIPELINE +: 4];
            reset_tx <= write_data[`REGMAP_RESET_TX +: 4];
            reset_control <= write_data[`REGMAP_RESET_CONTROL];
        end

    // pulse the commands for one cycle
    always @(posedge clk)
        if (reset || !(accept && at_command)) begin
            reload <= 1'b0;
            timing_restart <= 1'b0;
        end else begin
            reload <= write_data[`REGMAP_COMMAND_RELOAD];
            timing_restart <= write_data[`REGMAP_COMMAND_RESTART_TIMING];
        end

    // record the outcome of the last write
    reg write_refused;
    always @(posedge clk)
        if (reset)
            write_refused <= 1'b0;
        else if (write)
            write_refused <= refused;

    assign spi_status = {camera_live, crc_error, irq_pending, write_refused, loader_busy};

    // assemble the global words that are not read back from the shadow RAM
    reg [GLOBAL_BITS-1:0] global_view;

    always @(*) begin
        global_view = GLOBAL_RO_CONSTANT;
        global_view[32*`REGMAP_ADDR_STATUS + `REGMAP_STATUS_LOADER_BUSY] = loader_busy;
        global_view[32*`REGMAP_ADDR_STATUS + `REGMAP_STATUS_CRC_ERROR] = crc_error;
        global_view[32*`REGMAP_ADDR_STATUS + `REGMAP_STATUS_PLL_LOCKED] = pll_locked;
        global_view[32*`REGMAP_ADDR_STATUS + `REGMAP_STATUS_TABLES_DIRTY] = tables_dirty;
        global_view[32*`REGMAP_ADDR_STATUS + `REGMAP_STATUS_RX_LOCKED +: 4] = rx_locked;
        global_view[32*`REGMAP_ADDR_STATUS + `REGMAP_STATUS_CAMERA_LOST +: 4] = camera_lost;
        global_view[32*`REGMAP_ADDR_STATUS + `REGMAP_STATUS_CAMERA_LIVE +: 4] = camera_live;
        global_view[32*`REGMAP_ADDR_STATUS + `REGMAP_STATUS_LOADED] = loaded;
        global_view[32*`REGMAP_ADDR_IRQ_STATUS +: 32] = irq_status;
    end

    // Keep FRAMES and DROPPED_ROWS in a second EBR with one adder, which visits the eight
    // counters in turn and adds the events that arrived since its last visit. A visit
    // reads in one cycle and writes in the next, and each read of the register bus takes
    // the read port for one cycle, so every counter is written at least every 9 cycles
    // and its pending count (at most one event a cycle) never exceeds 9.
    localparam integer COUNTERS = 2 * CAMERAS;
    localparam integer LAST_COUNTER = COUNTERS - 1;

    wire [COUNTERS-1:0] count_event;
    generate
        for (c = 0; c < CAMERAS; c = c + 1) begin : counter_event
            assign count_event[2*c] = row_dropped[c];
            assign count_event[2*c + 1] = frame_sent[c];
        end
    endgenerate

    wire counted = at_dropped_rows || (camera_hit && camera_word == `REGMAP_OFFSET_FRAMES);
    wire [2:0] counter_address = {camera, !at_dropped_rows};

    reg  [2:0]  visit_slot;
    reg         visit_write;
    reg  [2:0]  write_slot;
    reg         counters_clearing;
    reg  [4*COUNTERS-1:0] pending;
    wire [4*COUNTERS-1:0] pending_next;
    reg  [31:0] counter_q;
    reg  [31:0] dropped_since_read;
    reg  [1:0]  dropped_camera;
    reg         dropped_reload;

    wire [3:0]  write_pending = pending[4*write_slot +: 4];
    wire        reload_visit = dropped_reload && write_slot == {dropped_camera, 1'b0};
    wire [31:0] counter_value = counters_clearing ? {28'd0, write_pending}
                              : reload_visit ? dropped_since_read
                              : counter_q + {28'd0, write_pending};

    // count events until the visit that takes them
    genvar k;
    generate
        for (k = 0; k < COUNTERS; k = k + 1) begin : counter_pending
            wire taken = visit_write && write_slot == k;
            assign pending_next[4*k +: 4] = (taken ? 4'd0 : pending[4*k +: 4]) + {3'd0, count_event[k]};

            always @(posedge clk)
                if (reset)
                    pending[4*k +: 4] <= 4'd0;
                else
                    pending[4*k +: 4] <= pending_next[4*k +: 4];
        end
    endgenerate

    // step the visits, and give the read port to the register bus when it reads
    always @(posedge clk)
        if (reset) begin
            visit_slot <= 3'd0;
            visit_write <= 1'b0;
            write_slot <= 3'd0;
        end else begin
            visit_write <= ~read;
            write_slot <= visit_slot;
            if (!read)
                visit_slot <= visit_slot + 3'd1;
        end

    // Write zero plus the pending events on the first pass after a reset. No SPI frame
    // reaches its address within the 9 cycles that the pass takes.
    always @(posedge clk)
        if (reset)
            counters_clearing <= 1'b1;
        else if (visit_write && write_slot == LAST_COUNTER[2:0])
            counters_clearing <= 1'b0;

    (* ram_style = "block" *) reg [31:0] counters [0:COUNTERS-1];
    wire [2:0] counter_read_slot = read ? counter_address : visit_slot;

    always @(posedge clk) begin
        if (visit_write)
            counters[write_slot] <= counter_value;
        counter_q <= counters[counter_read_slot];
    end

    // Pass the value being written to a read of the same counter, because the EBR does
    // not give defined data when both ports meet at one address.
    reg        counter_bypass;
    reg [31:0] bypass_value;

    always @(posedge clk) begin
        counter_bypass <= visit_write && write_slot == counter_address;
        bypass_value <= counter_value;
    end

    wire [31:0] counter_data = counter_bypass ? bypass_value : counter_q;

    // Count the rows dropped after a read of DROPPED_ROWS took its value, starting with
    // the events still pending then, and write them over the counter at its first visit
    // after the read completes. A read cut short leaves the counter alone.
    wire dropped_taken = read & at_dropped_rows;
    wire dropped_read = read_done & at_dropped_rows;

    always @(posedge clk)
        if (dropped_taken) begin
            dropped_camera <= camera;
            dropped_since_read <= {28'd0, pending_next[8*camera +: 4]};
        end else begin
            dropped_since_read <= dropped_since_read + {31'd0, row_dropped[dropped_camera]};
        end

    always @(posedge clk)
        if (reset || (visit_write && reload_visit))
            dropped_reload <= 1'b0;
        else if (dropped_read)
            dropped_reload <= 1'b1;

    // Read RW words back from a shadow RAM, which costs one EBR instead of a multiplexer
    // over every register bit. After a reset the RAM is swept to the reset values in
    // 320 cycles (6.4 us), during which reads take the reset value directly and writes
    // are refused. No complete SPI frame fits in that time at 5 MHz.
    localparam [GLOBAL_WORDS-1:0] GLOBAL_SHADOW = `REGMAP_GLOBAL_RW_WORDS;
    localparam [CAMERA_WORDS-1:0] CAMERA_SHADOW = `REGMAP_CAMERA_RW_WORDS
                                                & ~(64'd1 << `REGMAP_OFFSET_TABLE_ADDR)
                                                & ~(64'd1 << `REGMAP_OFFSET_STATS_INDEX);
    localparam integer SWEEP_WORDS = (CAMERAS + 1) * CAMERA_WORDS;
    localparam [8:0] SWEEP_END = SWEEP_WORDS[8:0];

    wire shadowed = global_hit ? GLOBAL_SHADOW[global_word] : camera_hit & CAMERA_SHADOW[camera_word];
    wire [31:0] word_mask = global_hit ? GLOBAL_RW_MASK[32*global_word +: 32] : CAMERA_RW_MASK[32*camera_word +: 32];
    wire [31:0] word_reset = global_hit ? GLOBAL_RW_RESET[32*global_word +: 32]
                                        : CAMERA_RW_RESET[32*camera_word +: 32];

    reg  [8:0] sweep_address;
    wire [5:0] sweep_word = sweep_address[5:0];
    wire [31:0] sweep_value = sweep_address[8:6] != 3'd0 ? CAMERA_RW_RESET[32*sweep_word +: 32]
                            : sweep_word < GLOBAL_END[5:0] ? GLOBAL_RW_RESET[32*sweep_word[4:0] +: 32] : 32'd0;
    assign sweeping = sweep_address != SWEEP_END;
    assign sweep_done = !sweeping;

    always @(posedge clk)
        if (clear)
            sweep_address <= 9'd0;
        else if (sweeping)
            sweep_address <= sweep_address + 9'd1;

    reg  [31:0] shadow [0:511];
    reg  [31:0] shadow_data;
    wire        shadow_write = sweeping | (accept & shadowed);
    wire [8:0]  shadow_address = sweeping ? sweep_address : {window[2:0], camera_word};
    wire [31:0] shadow_value = sweeping ? sweep_value : write_data & word_mask;

    always @(posedge clk) begin
        if (shadow_write)
            shadow[shadow_address] <= shadow_value;
        shadow_data <= shadow[shadow_address];
    end

    // Read in two steps, the shadow RAM and the other words side by side. The source is
    // decided in the read cycle, because a loader write may take the address in the next.
    reg read_step;
    reg read_shadow;
    reg read_counter;
    reg [31:0] direct_data;

    always @(posedge clk)
        if (reset) begin
            read_step <= 1'b0;
            read_shadow <= 1'b0;
            read_counter <= 1'b0;
            direct_data <= 32'd0;
            read_data <= 32'd0;
        end else begin
            read_step <= read;
            if (read) begin
                read_shadow <= shadowed & ~sweeping;
                read_counter <= counted;
                if (shadowed)
                    direct_data <= word_reset;
                else if (global_hit)
                    direct_data <= global_view[32*global_word +: 32];
                else if (camera_hit)
                    direct_data <= camera_read[32*camera +: 32];
                else
                    direct_data <= 32'd0;
            end
            if (read_step)
                read_data <= read_counter ? counter_data : read_shadow ? shadow_data : direct_data;
        end
endmodule

`default_nettype wire
