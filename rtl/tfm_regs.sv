// ------------------------------------------------------------------
// tfm_regs.sv
// Register shell, register file and event counters
// ------------------------------------------------------------------

module tfm_regs #(
    parameter int ENGINES = 4,
    parameter int REFRESH = 2
) (
    // Register port on reg_clk
    input  logic             reg_clk,
    input  logic             reg_rst,
    input  logic             reg_req,
    input  logic             reg_write,
    input  logic [11:0]      reg_addr,
    input  logic [31:0]      reg_wdata,
    output logic             reg_ack,
    output logic [31:0]      reg_rdata,

    // Core side
    input  logic             clk,
    input  logic             rst,
    input  logic [7:0]       framing_pulse,
    input  logic [7:0]       overflow_pulse,
    input  logic [7:0]       overrun_pulse,
    input  logic [7:0]       mask_pulse,
    input  logic [7:0][11:0] symbol_number,

    // Configuration
    output logic [7:0]       enable,
    output logic [7:0]       elevated_delta,
    output logic [7:0]       strong_delta,
    output logic [7:0]       crest_delta,
    output logic             strong_only,
    output logic [7:0]       floor_rise,
    output logic [7:0]       peak_decay,
    output logic [2:0]       mean_shift,
    output logic [7:0]       persist_delta,
    output logic [7:0]       persist_count,
    output logic [7:0]       impulse_max_rows,
    output logic [7:0]       impulse_min_width,
    output logic [7:0]       ingress_min_rows,
    output logic [7:0]       ingress_max_width,
    output logic [7:0]       min_cells,
    output logic [7:0]       min_strong,
    output logic [2:0]       erase_enable
);

    localparam logic [31:0] IDENTITY = {16'h7F4D, 7'd0, 1'b0, 4'(ENGINES), 4'(REFRESH)};

    // ------------------------------------------------------------------
    // Shell
    // ------------------------------------------------------------------

    logic        request;
    logic        reply;
    logic        acknowledge_seen;
    logic        held_write;
    logic [11:0] held_address;
    logic [31:0] held_write_data;
    logic [31:0] held_read_data;
    logic [31:0] read_data;
    logic        start;
    logic        complete;
    logic        finish;

    // A new access waits until the core has dropped the acknowledge of
    // the previous one, which also covers a shell reset in mid-access.
    assign start    = reg_req & ~request & ~reply & ~acknowledge_seen & ~reg_rst;
    assign complete = request & ~reply & acknowledge_seen;
    assign finish   = reply & ~reg_req;

    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            request <= 1'b0;
            reply   <= 1'b0;
        end else begin
            if (start) begin
                request <= 1'b1;
            end else if (finish) begin
                request <= 1'b0;
            end
            if (complete) begin
                reply <= 1'b1;
            end else if (finish) begin
                reply <= 1'b0;
            end
        end
    end

    // The held access and the read data have no reset. They load only
    // when an access starts or completes, so a reset of the other side
    // never changes a value that is being captured.
    always_ff @(posedge reg_clk) begin
        if (start) begin
            held_write      <= reg_write;
            held_address    <= reg_addr;
            held_write_data <= reg_wdata;
        end
    end

    always_ff @(posedge reg_clk) begin
        if (complete) begin
            read_data <= held_read_data;
        end
    end

    assign reg_ack   = reply & ~reg_rst;
    assign reg_rdata = read_data & {32{reg_ack}};

    // ------------------------------------------------------------------
    // Crossing
    // ------------------------------------------------------------------

    logic request_seen;
    logic acknowledge;

    tfm_sync u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_seen)
    );

    tfm_sync u_acknowledge_sync (
        .clk      (reg_clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    // ------------------------------------------------------------------
    // Core access
    // ------------------------------------------------------------------

    logic access;
    logic write_access;

    // A request that is high during a core reset waits and is served
    // after it.
    assign access       = request_seen & ~acknowledge & ~rst;
    assign write_access = access & held_write;

    always_ff @(posedge clk) begin
        if (rst) begin
            acknowledge <= 1'b0;
        end else if (access) begin
            acknowledge <= 1'b1;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // Address decode
    logic [8:0] block;
    logic [2:0] word;
    logic [7:0] word_select;

    assign block = held_address[11:3];
    assign word  = held_address[2:0];

    always_comb begin
        word_select = '0;
        word_select[word] = 1'b1;
    end

    // ------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            enable            <= 8'h00;
            elevated_delta    <= 8'h20;
            strong_delta      <= 8'h50;
            crest_delta       <= 8'h40;
            strong_only       <= 1'b0;
            floor_rise        <= 8'h04;
            peak_decay        <= 8'h40;
            mean_shift        <= 3'd3;
            persist_delta     <= 8'h20;
            persist_count     <= 8'h10;
            impulse_max_rows  <= 8'h02;
            impulse_min_width <= 8'h18;
            ingress_min_rows  <= 8'h08;
            ingress_max_width <= 8'h04;
            min_cells         <= 8'h02;
            min_strong        <= 8'h00;
            erase_enable      <= 3'h7;
        end else if (write_access && block == 9'h000) begin
            case (word)
                3'd1: begin
                    enable <= held_write_data[7:0];
                end
                3'd2: begin
                    elevated_delta <= held_write_data[7:0];
                    strong_delta   <= held_write_data[15:8];
                    crest_delta    <= held_write_data[23:16];
                    strong_only    <= held_write_data[24];
                end
                3'd3: begin
                    floor_rise       <= held_write_data[7:0];
                    peak_decay       <= held_write_data[15:8];
                    mean_shift       <= held_write_data[18:16];
                    persist_delta    <= held_write_data[31:24];
                end
                3'd4: begin
                    persist_count <= held_write_data[7:0];
                end
                3'd5: begin
                    impulse_max_rows  <= held_write_data[7:0];
                    impulse_min_width <= held_write_data[15:8];
                    ingress_min_rows  <= held_write_data[23:16];
                    ingress_max_width <= held_write_data[31:24];
                end
                3'd6: begin
                    min_cells    <= held_write_data[7:0];
                    min_strong   <= held_write_data[15:8];
                    erase_enable <= held_write_data[18:16];
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Status and counters
    // ------------------------------------------------------------------

    logic [7:0]  framing_status;
    logic [7:0]  overflow_status;
    logic [7:0]  overrun_status;
    logic [23:0] status_clear;

    assign status_clear = (write_access && block == 9'h001 && word == 3'd0) ? held_write_data[23:0] : 24'd0;

    // An event in the clock of the clearing write stays set
    always_ff @(posedge clk) begin
        if (rst) begin
            framing_status  <= 8'd0;
            overflow_status <= 8'd0;
            overrun_status  <= 8'd0;
        end else begin
            framing_status  <= (framing_status & ~status_clear[7:0]) | framing_pulse;
            overflow_status <= (overflow_status & ~status_clear[15:8]) | overflow_pulse;
            overrun_status  <= (overrun_status & ~status_clear[23:16]) | overrun_pulse;
        end
    end

    logic [7:0][15:0] framing_count;
    logic [7:0][15:0] overflow_count;
    logic [7:0][15:0] overrun_count;
    logic [7:0][15:0] mask_count;
    logic [7:0]       framing_clear;
    logic [7:0]       overflow_clear;
    logic [7:0]       overrun_clear;
    logic [7:0]       mask_clear;

    assign framing_clear  = (write_access && block == 9'h002) ? word_select : 8'd0;
    assign overflow_clear = (write_access && block == 9'h003) ? word_select : 8'd0;
    assign overrun_clear  = (write_access && block == 9'h004) ? word_select : 8'd0;
    assign mask_clear     = (write_access && block == 9'h006) ? word_select : 8'd0;

    // The clear applies first and the event of the same clock counts
    function automatic logic [15:0] counted(input logic [15:0] count, input logic clear, input logic event_pulse);
        logic [15:0] base;
        base = clear ? 16'd0 : count;
        if (event_pulse && base != 16'hFFFF) begin
            return base + 16'd1;
        end
        return base;
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            framing_count  <= '0;
            overflow_count <= '0;
            overrun_count  <= '0;
            mask_count     <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                framing_count[c]  <= counted(framing_count[c], framing_clear[c], framing_pulse[c]);
                overflow_count[c] <= counted(overflow_count[c], overflow_clear[c], overflow_pulse[c]);
                overrun_count[c]  <= counted(overrun_count[c], overrun_clear[c], overrun_pulse[c]);
                mask_count[c]     <= counted(mask_count[c], mask_clear[c], mask_pulse[c]);
            end
        end
    end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        case (block)
            9'h000: begin
                case (word)
                    3'd0: read_value = IDENTITY;
                    3'd1: read_value = {24'd0, enable};
                    3'd2: read_value = {7'd0, strong_only, crest_delta, strong_delta, elevated_delta};
                    3'd3: read_value = {persist_delta, 5'd0, mean_shift, peak_decay, floor_rise};
                    3'd4: read_value = {24'd0, persist_count};
                    3'd5: read_value = {ingress_max_width, ingress_min_rows, impulse_min_width, impulse_max_rows};
                    3'd6: read_value = {13'd0, erase_enable, min_strong, min_cells};
                    default: read_value = 32'd0;
                endcase
            end
            9'h001: begin
                if (word == 3'd0) begin
                    read_value = {8'd0, overrun_status, overflow_status, framing_status};
                end
            end
            9'h002: read_value = {16'd0, framing_count[word]};
            9'h003: read_value = {16'd0, overflow_count[word]};
            9'h004: read_value = {16'd0, overrun_count[word]};
            9'h005: read_value = {20'd0, symbol_number[word]};
            9'h006: read_value = {16'd0, mask_count[word]};
            default: read_value = 32'd0;
        endcase
    end

    // A write returns 0 on the port
    always_ff @(posedge clk) begin
        if (access) begin
            held_read_data <= held_write ? 32'd0 : read_value;
        end
    end

endmodule
