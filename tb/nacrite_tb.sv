// ------------------------------------------------------------------
// nacrite_tb.sv  Self-checking top-level testbench for nacrite
// ------------------------------------------------------------------

`timescale 1ns/1fs

module nacrite_tb;

    // ==================================================================
    // Clocks and resets
    // ==================================================================

    localparam real HCLK_PERIOD = 2.5;
    localparam real HCLK_PHASE  = 0.3173;

    real  clk_period = 0.9375;
    logic clk        = 1'b0;
    logic hclk       = 1'b0;
    logic rst_n      = 1'b0;
    logic hresetn    = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 0.9375;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // The odd start phase keeps hclk edges off clk edges for the whole run
    initial begin
        #(HCLK_PHASE);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    // ==================================================================
    // Design under test
    // ==================================================================

    logic [63:0]  task_tdata   = '0;
    logic         task_tvalid  = 1'b0;
    wire          task_tready;
    logic [127:0] fill_tdata   = '0;
    logic [2:0]   fill_tdest   = '0;
    logic         fill_tlast   = 1'b0;
    logic         fill_tvalid  = 1'b0;
    wire          fill_tready;
    wire  [127:0] cost_tdata;
    wire          cost_tlast;
    wire          cost_tvalid;
    logic         cost_tready  = 1'b0;

    logic         ahb_sel      = 1'b0;
    logic [11:0]  ahb_addr     = '0;
    logic [1:0]   ahb_trans    = 2'd0;
    logic         ahb_write    = 1'b0;
    logic [2:0]   ahb_size     = 3'd2;
    logic [2:0]   ahb_burst    = 3'd0;
    logic [3:0]   ahb_prot     = 4'd0;
    logic [31:0]  ahb_wdata    = '0;
    wire          ahb_ready;
    wire          ahb_readyout;
    wire  [31:0]  ahb_rdata;
    wire          ahb_resp;

    logic         scan_en      = 1'b0;
    logic         test_mode    = 1'b0;
    logic [15:0]  scan_in      = '0;
    wire  [15:0]  scan_out;

    nacrite dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .task_tdata   (task_tdata),
        .task_tvalid  (task_tvalid),
        .task_tready  (task_tready),
        .fill_tdata   (fill_tdata),
        .fill_tdest   (fill_tdest),
        .fill_tlast   (fill_tlast),
        .fill_tvalid  (fill_tvalid),
        .fill_tready  (fill_tready),
        .cost_tdata   (cost_tdata),
        .cost_tlast   (cost_tlast),
        .cost_tvalid  (cost_tvalid),
        .cost_tready  (cost_tready),
        .ahb_sel      (ahb_sel),
        .ahb_addr     (ahb_addr),
        .ahb_trans    (ahb_trans),
        .ahb_write    (ahb_write),
        .ahb_size     (ahb_size),
        .ahb_burst    (ahb_burst),
        .ahb_prot     (ahb_prot),
        .ahb_wdata    (ahb_wdata),
        .ahb_ready    (ahb_ready),
        .ahb_readyout (ahb_readyout),
        .ahb_rdata    (ahb_rdata),
        .ahb_resp     (ahb_resp),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ==================================================================
    // Register map
    // ==================================================================

    localparam logic [11:0] A_CTRL   = 12'h000;
    localparam logic [11:0] A_STATUS = 12'h004;
    localparam logic [11:0] A_ID     = 12'h008;
    localparam logic [11:0] A_D1     = 12'h010;
    localparam logic [11:0] A_D2     = 12'h014;
    localparam logic [11:0] A_D3     = 12'h018;
    localparam logic [11:0] A_SHIFT  = 12'h01C;
    localparam logic [11:0] A_VIEW0  = 12'h100;
    localparam logic [11:0] A_VIEW1  = 12'h140;

    localparam logic [31:0] ID_VALUE = 32'h4E57_0100;

    localparam logic [1:0] T_IDLE   = 2'd0;
    localparam logic [1:0] T_BUSY   = 2'd1;
    localparam logic [1:0] T_NONSEQ = 2'd2;

    // Every held register in address order
    function automatic logic [11:0] held_address(int index);
        if (index < 4)
            return A_D1 + 12'(4 * index);
        else if (index < 16)
            return A_VIEW0 + 12'(4 * (index - 4));
        else
            return A_VIEW1 + 12'(4 * (index - 16));
    endfunction

    localparam int HELD_COUNT = 28;

    function automatic bit is_term(logic [11:0] address);
        return (address >= A_VIEW0 && address <= A_VIEW0 + 12'h2C && address[1:0] == 2'b00) ||
               (address >= A_VIEW1 && address <= A_VIEW1 + 12'h2C && address[1:0] == 2'b00);
    endfunction

    function automatic bit is_mapped(logic [11:0] address);
        return address == A_CTRL || address == A_STATUS || address == A_ID ||
               (address >= A_D1 && address <= A_SHIFT && address[1:0] == 2'b00) ||
               is_term(address);
    endfunction

    // Value a held register reads back after a write of data
    function automatic logic [31:0] read_view(logic [11:0] address, logic [31:0] data);
        if (is_term(address))
            return {{8{data[23]}}, data[23:0]};
        case (address)
            A_D1:          return data;
            A_D2, A_D3:    return {16'h0000, data[15:0]};
            A_SHIFT:       return data & 32'h0000_0777;
            default:       return 32'h0000_0000;
        endcase
    endfunction

    // ==================================================================
    // Reporting
    // ==================================================================

    int errors       = 0;
    int shown_errors = 0;

    function automatic void fail(string text);
        errors++;
        if (shown_errors < 40)
            $display("ERROR %0.3f ns: %s", $realtime, text);
        else if (shown_errors == 40)
            $display("ERROR further messages suppressed");
        shown_errors++;
    endfunction

    function automatic void group_result(string name, int errors_at_start, string detail = "");
        if (errors == errors_at_start)
            $display("check %-24s ok    %s", name, detail);
        else
            $display("check %-24s FAIL  %0d errors %s", name, errors - errors_at_start, detail);
    endfunction

    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ==================================================================
    // Case data
    // ==================================================================

    localparam int TASK_MAX = 64;
    localparam int FILL_MAX = 32767;
    localparam int COST_MAX = 65535;
    localparam int REG_MAX  = 63;

    logic [127:0] task_mem [0:TASK_MAX];
    logic [135:0] fill_mem [0:FILL_MAX];
    logic [131:0] cost_mem [0:COST_MAX];
    logic [47:0]  regs_mem [0:REG_MAX];
    logic [31:0]  cfg_mem  [0:TASK_MAX];

    int           task_count;
    int           fill_count;
    int           cost_count;
    string        case_name = "";

    logic [63:0]  task_word        [0:TASK_MAX-1];
    int           task_fill_first  [0:TASK_MAX-1];
    int           task_fill_beats  [0:TASK_MAX-1];
    int           task_cost_first  [0:TASK_MAX-1];
    int           task_vectors     [0:TASK_MAX-1];
    int           task_hypotheses  [0:TASK_MAX-1];
    int           task_config      [0:TASK_MAX-1];

    // Configurations 0 and 1 come from the case, 2 is configuration 0 altered
    logic [11:0]  config_addr [0:2][0:REG_MAX-1];
    logic [31:0]  config_data [0:2][0:REG_MAX-1];
    int           config_size [0:2];

    function automatic bit file_exists(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 0;
        $fclose(handle);
        return 1;
    endfunction

    function automatic int hypotheses_of(logic [1:0] stage);
        case (stage)
            2'd0:    return 48;
            2'd1:    return 16;
            default: return 8;
        endcase
    endfunction

    task automatic load_config(int slot, string path);
        int size;
        regs_mem[0] = '0;
        $readmemh(path, regs_mem);
        size = int'(regs_mem[0]);
        if (size < 1 || size > REG_MAX) begin
            fail($sformatf("%s holds %0d entries", path, size));
            size = 0;
        end
        config_size[slot] = size;
        for (int i = 0; i < size; i++) begin
            config_addr[slot][i] = regs_mem[i + 1][43:32];
            config_data[slot][i] = regs_mem[i + 1][31:0];
        end
    endtask

    // Register values off by a few LSBs, so any lost copy shows in the costs
    task automatic derive_altered_config();
        config_size[2] = config_size[0];
        for (int i = 0; i < config_size[0]; i++) begin
            config_addr[2][i] = config_addr[0][i];
            config_data[2][i] = config_data[0][i] ^ 32'h0000_0111;
        end
    endtask

    task automatic load_case(string name);
        string  dir;
        string  path;
        int     fill_sum;
        int     cost_sum;

        case_name = name;
        if (!$value$plusargs("cases=%s", dir))
            dir = "tests/cases";
        dir = {dir, "/", name, "/"};

        path = {dir, "tasks.hex"};
        if (!file_exists(path)) begin
            fail($sformatf("case file %s is missing", path));
            finish_run();
        end
        $readmemh(path, task_mem);
        path = {dir, "fills.hex"};
        if (!file_exists(path)) begin
            fail($sformatf("case file %s is missing", path));
            finish_run();
        end
        $readmemh(path, fill_mem);
        path = {dir, "costs.hex"};
        if (!file_exists(path)) begin
            fail($sformatf("case file %s is missing", path));
            finish_run();
        end
        $readmemh(path, cost_mem);
        path = {dir, "regs.hex"};
        if (!file_exists(path)) begin
            fail($sformatf("case file %s is missing", path));
            finish_run();
        end
        load_config(0, path);
        config_size[1] = 0;
        path = {dir, "regs_b.hex"};
        if (file_exists(path))
            load_config(1, path);
        derive_altered_config();

        task_count = int'(task_mem[0]);
        fill_count = int'(fill_mem[0]);
        cost_count = int'(cost_mem[0]);
        if (task_count < 1 || task_count > TASK_MAX || fill_count > FILL_MAX || cost_count > COST_MAX) begin
            fail($sformatf("case %s is larger than the bench arrays", name));
            finish_run();
        end

        for (int t = 0; t < task_count; t++)
            task_config[t] = 0;
        path = {dir, "cfg.hex"};
        if (file_exists(path)) begin
            $readmemh(path, cfg_mem);
            for (int t = 0; t < task_count && t < int'(cfg_mem[0]); t++)
                task_config[t] = int'(cfg_mem[t + 1]);
        end

        // Per-task layout
        fill_sum = 0;
        cost_sum = 0;
        for (int t = 0; t < task_count; t++) begin
            task_word[t]       = task_mem[t + 1][63:0];
            task_fill_first[t] = int'(task_mem[t + 1][127:96]);
            task_fill_beats[t] = int'(task_mem[t + 1][95:64]);
            task_hypotheses[t] = hypotheses_of(task_word[t][1:0]);
            task_vectors[t]    = 256 * task_hypotheses[t];
            task_cost_first[t] = cost_sum + 1;
            cost_sum += task_vectors[t];
            fill_sum += task_fill_beats[t];
            if (task_fill_first[t] < 1 || task_fill_first[t] + task_fill_beats[t] - 1 > fill_count)
                fail($sformatf("case %s task %0d names fill beats outside fills.hex", name, t));
        end
        if (cost_sum != cost_count)
            fail($sformatf("case %s: tasks need %0d cost vectors, costs.hex holds %0d", name, cost_sum, cost_count));
        if (fill_sum != fill_count)
            fail($sformatf("case %s: tasks need %0d fill beats, fills.hex holds %0d", name, fill_sum, fill_count));
        for (int t = 0; t < task_count && cost_sum == cost_count; t++)
            if (cost_mem[task_cost_first[t] + task_vectors[t] - 1][128] !== 1'b1)
                fail($sformatf("case %s task %0d: last vector has no tlast", name, t));

        $display("case %-10s %0d tasks, %0d fill beats, %0d cost vectors", name, task_count, fill_count, cost_count);
    endtask

    // ==================================================================
    // Stream bookkeeping
    // ==================================================================

    logic [63:0]  task_q   [$];
    logic [135:0] fill_q   [$];
    int           expect_q [$];
    logic [1:0]   owner_q  [$];          // stages of accepted, unfinished tasks
    logic         tile_full [0:3];

    longint       cycle            = 0;
    longint       hcycle           = 0;
    // The core enters and leaves reset on the third edge that samples a new rst_n
    logic [2:0]   core_sync        = 3'b111;
    wire          core_live        = core_sync[2];
    logic         core_armed       = 1'b0;
    int           power_on_edges   = 0;

    int           tasks_accepted   = 0;
    int           tasks_completed  = 0;
    int           beats_accepted   = 0;
    int           vectors_seen     = 0;
    int           vectors_checked  = 0;
    int           mismatches       = 0;

    logic         task_taken       = 1'b0;
    logic         fill_taken       = 1'b0;
    logic         lenient          = 1'b0;
    logic         forbid_task      = 1'b0;

    // Stimulus controls
    logic         streams_on       = 1'b0;
    int           task_gap         = 0;
    int           fill_gap         = 0;
    int           ready_mode       = 0;  // 0 always, 1 random, 2 bursts
    int           ready_pct        = 100;
    int           burst_pct        = 0;
    int           burst_long_max   = 1000;
    logic         hold_last        = 1'b0;
    int           hold_last_cycles = 0;
    logic         hold_active      = 1'b0;
    int           hold_left        = 0;
    int           burst_left       = 0;
    logic         ready_force_low  = 1'b0;
    int           vector_stop      = -1;   // cost_tready falls once this many vectors are seen

    // Throughput figures
    longint       first_accept_cycle = -1;
    longint       last_vector_cycle  = -1;
    longint       prev_vector_cycle  = -1;
    longint       interval_sum       = 0;
    longint       interval_count     = 0;
    longint       inner_sum          = 0;   // vector intervals inside a task
    longint       inner_count        = 0;
    longint       fill_wait          = 0;   // cycles the oldest task waits for its tiles
    longint       stage_mark         = -1;  // last vector of the previous task
    longint       stage_cycles  [3];
    longint       stage_vectors [3];

    logic         prev_live       = 1'b0;
    int           core_entries    = 0;   // times the core has entered reset
    real          ready_low_first = -1.0;   // first edge with task_tready low
    logic         prev_cost_valid = 1'b0;
    logic         prev_cost_ready = 1'b0;
    logic         prev_cost_last  = 1'b0;
    logic [127:0] prev_cost_data  = '0;

    initial
        for (int d = 0; d < 4; d++)
            tile_full[d] = 1'b0;

    function automatic int task_of_vector(int index);
        for (int t = 0; t < task_count; t++)
            if (index >= task_cost_first[t] && index < task_cost_first[t] + task_vectors[t])
                return t;
        return -1;
    endfunction

    function automatic void report_mismatch(int index);
        int          t;
        int          offset;
        logic [131:0] want;
        t      = task_of_vector(index);
        offset = index - task_cost_first[t];
        want   = cost_mem[index];
        mismatches++;
        if (mismatches <= 8) begin
            fail($sformatf("case %s task %0d vector %0d (pixel %0d, k %0d): cost mismatch",
                           case_name, t, offset, offset / task_hypotheses[t], offset % task_hypotheses[t]));
            $display("    expected tlast %0d data %h", want[128], want[127:0]);
            $display("    got      tlast %0d data %h", cost_tlast, cost_tdata);
        end else
            errors++;
    endfunction

    // ==================================================================
    // Port sampling and protocol checks (clk)
    // ==================================================================

    always @(posedge clk) begin
        logic       live;
        int         index;
        int         t;
        logic [1:0] stage;

        live = core_live;
        cycle     <= cycle + 1;
        core_sync <= {core_sync[1:0], rst_n};

        // Ports while the core is in reset. At power-on rst_n never falls and
        // the start state is unknown, so that reset gets three edges unjudged.
        if (!live) begin
            if (core_armed) begin
                if (task_tready)
                    fail("task_tready high while the core is in reset");
                if (fill_tready)
                    fail("fill_tready high while the core is in reset");
                if (cost_tvalid)
                    fail("cost_tvalid high while the core is in reset");
            end
            power_on_edges++;
            if (power_on_edges >= 3)
                core_armed = 1'b1;
            owner_q.delete();
            for (int d = 0; d < 4; d++)
                tile_full[d] = 1'b0;
        end

        // Task handshake
        if (core_armed && live && task_tvalid && task_tready) begin
            if (owner_q.size() > 1)
                fail("task accepted while another accepted task waits");
            if (forbid_task)
                fail("task accepted while a commit waits");
            owner_q.push_back(task_tdata[1:0]);
            if (task_q.size() != 0)
                void'(task_q.pop_front());
            task_taken = 1'b1;
            tasks_accepted++;
            if (first_accept_cycle < 0) begin
                first_accept_cycle = cycle;
                stage_mark         = cycle;
            end
        end

        // Fill handshake
        if (core_armed && live && fill_tvalid && fill_tready) begin
            if (fill_tdest < 3'd4) begin
                if (tile_full[fill_tdest[1:0]])
                    fail($sformatf("fill beat accepted for tile %0d while it is full", fill_tdest));
                if (fill_tlast)
                    tile_full[fill_tdest[1:0]] = 1'b1;
            end
            if (fill_q.size() != 0)
                void'(fill_q.pop_front());
            fill_taken = 1'b1;
            beats_accepted++;
        end

        if (core_armed && live && owner_q.size() != 0 && !(tile_full[0] && tile_full[1] && tile_full[2] &&
                                                           (owner_q[0] == 2'd0 || tile_full[3])))
            fill_wait++;

        // Cost handshake
        if (core_armed && live && cost_tvalid && cost_tready) begin
            vectors_seen++;
            if (owner_q.size() == 0) begin
                if (!lenient)
                    fail("cost vector with no accepted task");
            end else begin
                stage = owner_q[0];
                if (!tile_full[0] || !tile_full[1] || !tile_full[2] || (stage != 2'd0 && !tile_full[3]))
                    fail("cost vector while a tile of its task is not full");
            end

            if (expect_q.size() != 0) begin
                index = expect_q.pop_front();
                vectors_checked++;
                if ({cost_tlast, cost_tdata} !== {cost_mem[index][128], cost_mem[index][127:0]})
                    report_mismatch(index);
                t = task_of_vector(index);
                if (t >= 0 && (index - task_cost_first[t]) % task_hypotheses[t] != 0 && prev_vector_cycle >= 0) begin
                    interval_sum   += cycle - prev_vector_cycle;
                    interval_count += 1;
                end
                if (t >= 0 && index != task_cost_first[t] && prev_vector_cycle >= 0) begin
                    inner_sum   += cycle - prev_vector_cycle;
                    inner_count += 1;
                end
            end else if (!lenient)
                fail("cost vector beyond the expected count");

            if (cost_tlast) begin
                if (owner_q.size() != 0) begin
                    stage = owner_q.pop_front();
                    for (int d = 0; d < 3; d++)
                        tile_full[d] = 1'b0;
                    if (stage != 2'd0)
                        tile_full[3] = 1'b0;
                    if (stage_mark >= 0) begin
                        stage_cycles[stage == 2'd3 ? 2 : stage]  += cycle - stage_mark;
                        stage_vectors[stage == 2'd3 ? 2 : stage] += 256 * hypotheses_of(stage);
                        stage_mark = cycle;
                    end
                end
                tasks_completed++;
                if (owner_q.size() == 0)
                    forbid_task = 1'b0;
            end
            prev_vector_cycle = cycle;
            last_vector_cycle = cycle;
        end

        // Reset entries, and the commit window that task_tready shows
        if (prev_live && !live)
            core_entries++;
        if (core_armed && live && !task_tready && ready_low_first < 0.0)
            ready_low_first = $realtime;

        // Cost stream rules
        if (core_armed && live && prev_live && prev_cost_valid && !prev_cost_ready) begin
            if (!cost_tvalid)
                fail("cost_tvalid fell without a transfer");
            else if (cost_tdata !== prev_cost_data || cost_tlast !== prev_cost_last)
                fail("cost_tdata or cost_tlast changed while stalled");
        end
        prev_live       = live;
        prev_cost_valid = cost_tvalid;
        prev_cost_ready = cost_tready;
        prev_cost_data  = cost_tdata;
        prev_cost_last  = cost_tlast;
    end

    always @(posedge hclk)
        hcycle <= hcycle + 1;

    // ==================================================================
    // Stream drivers (inputs change on the falling clk edge)
    // ==================================================================

    always @(negedge clk) begin
        logic [135:0] beat;

        // Task source
        if (task_taken || !task_tvalid || task_q.size() == 0 || !streams_on) begin
            task_taken = 1'b0;
            if (streams_on && task_q.size() != 0 && $urandom_range(99) >= task_gap) begin
                task_tvalid <= 1'b1;
                task_tdata  <= task_q[0];
            end else begin
                task_tvalid <= 1'b0;
                task_tdata  <= {$urandom, $urandom};
            end
        end else
            task_tdata <= task_q[0];

        // Fill source
        if (fill_taken || !fill_tvalid || fill_q.size() == 0 || !streams_on) begin
            fill_taken = 1'b0;
            if (streams_on && fill_q.size() != 0 && $urandom_range(99) >= fill_gap) begin
                beat = fill_q[0];
                fill_tvalid <= 1'b1;
            end else begin
                beat = {4'($urandom_range(7)), 4'($urandom_range(1)), $urandom, $urandom, $urandom, $urandom};
                fill_tvalid <= 1'b0;
            end
            fill_tdest <= beat[134:132];
            fill_tlast <= beat[128];
            fill_tdata <= beat[127:0];
        end else begin
            beat = fill_q[0];
            fill_tdest <= beat[134:132];
            fill_tlast <= beat[128];
            fill_tdata <= beat[127:0];
        end

        // Cost sink
        if (hold_last && !hold_active && cost_tvalid && cost_tlast) begin
            hold_active = 1'b1;
            hold_left   = hold_last_cycles;
        end
        if (hold_active) begin
            cost_tready <= 1'b0;
            hold_left--;
            if (hold_left <= 0) begin
                hold_active = 1'b0;
                hold_last   = 1'b0;
            end
        end else if (ready_force_low || !streams_on || (vector_stop >= 0 && vectors_seen >= vector_stop))
            cost_tready <= 1'b0;
        else if (ready_mode == 1)
            cost_tready <= ($urandom_range(99) < ready_pct);
        else if (ready_mode == 2) begin
            if (burst_left == 0 && $urandom_range(99) < burst_pct) begin
                if ($urandom_range(7) == 0)
                    burst_left = $urandom_range(burst_long_max, 1);
                else
                    burst_left = $urandom_range(16, 1);
            end
            if (burst_left > 0) begin
                cost_tready <= 1'b0;
                burst_left--;
            end else
                cost_tready <= 1'b1;
        end else
            cost_tready <= 1'b1;
    end

    // ==================================================================
    // Stream helpers
    // ==================================================================

    task automatic queue_task(int t);
        task_q.push_back(task_word[t]);
    endtask

    task automatic queue_expect(int t);
        for (int i = 0; i < task_vectors[t]; i++)
            expect_q.push_back(task_cost_first[t] + i);
    endtask

    // Fill orders: 0 file order, 1 destinations reversed, 2 interleaved with discarded beats
    task automatic queue_fills(int t, int order);
        logic [135:0] lane [4][$];
        logic [135:0] beat;
        int           d;
        int           left;

        if (order == 0) begin
            for (int i = 0; i < task_fill_beats[t]; i++)
                fill_q.push_back(fill_mem[task_fill_first[t] + i]);
            return;
        end

        for (int i = 0; i < task_fill_beats[t]; i++) begin
            beat = fill_mem[task_fill_first[t] + i];
            lane[beat[133:132]].push_back(beat);
        end

        if (order == 1) begin
            for (int k = 3; k >= 0; k--)
                while (lane[k].size() != 0)
                    fill_q.push_back(lane[k].pop_front());
            return;
        end

        left = task_fill_beats[t];
        while (left > 0) begin
            if ($urandom_range(15) == 0)
                fill_q.push_back({4'($urandom_range(7, 4)), 4'($urandom_range(1)),
                                  $urandom, $urandom, $urandom, $urandom});
            else begin
                do
                    d = $urandom_range(3);
                while (lane[d].size() == 0);
                fill_q.push_back(lane[d].pop_front());
                left--;
            end
        end
    endtask

    task automatic queue_run(int t, int order);
        queue_task(t);
        queue_fills(t, order);
        queue_expect(t);
    endtask

    task automatic flush_streams();
        task_q.delete();
        fill_q.delete();
        expect_q.delete();
    endtask

    task automatic measure_start();
        first_accept_cycle = -1;
        last_vector_cycle  = -1;
        prev_vector_cycle  = -1;
        interval_sum       = 0;
        interval_count     = 0;
        inner_sum          = 0;
        inner_count        = 0;
        fill_wait          = 0;
        stage_mark         = -1;
        for (int i = 0; i < 3; i++) begin
            stage_cycles[i]  = 0;
            stage_vectors[i] = 0;
        end
    endtask

    task automatic stream_state(string label);
        $display("    %s: tasks queued %0d, beats queued %0d, vectors expected %0d, accepted %0d, completed %0d",
                 label, task_q.size(), fill_q.size(), expect_q.size(), tasks_accepted, tasks_completed);
        $display("    task_tready %0d fill_tready %0d cost_tvalid %0d tiles %0d%0d%0d%0d",
                 task_tready, fill_tready, cost_tvalid, tile_full[0], tile_full[1], tile_full[2], tile_full[3]);
    endtask

    task automatic wait_clk(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_hclk(int count);
        repeat (count) @(posedge hclk);
    endtask

    // Polls in steps of 32 cycles to keep the simulator fast
    task automatic wait_vectors(string label, int limit);
        longint start;
        start = cycle;
        while (expect_q.size() != 0) begin
            #(32.0 * clk_period);
            if (cycle - start > limit) begin
                fail($sformatf("%s: cost vectors stopped", label));
                stream_state(label);
                expect_q.delete();
                break;
            end
        end
        wait_clk(2);
    endtask

    task automatic wait_beats(string label, int limit);
        longint start;
        start = cycle;
        while (fill_q.size() != 0) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s: fill beats not accepted", label));
                stream_state(label);
                break;
            end
        end
    endtask

    task automatic wait_accepted(string label, int count, int limit);
        longint start;
        start = cycle;
        while (tasks_accepted < count) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s: task not accepted", label));
                stream_state(label);
                break;
            end
        end
    endtask

    function automatic int run_limit(int t);
        return 40 * task_vectors[t] + 20000;
    endfunction

    task automatic run_checked(int t, int order, string label);
        queue_run(t, order);
        wait_vectors(label, run_limit(t));
    endtask

    // ==================================================================
    // AHB-Lite master and the other slave on the bus
    // ==================================================================

    typedef struct packed {
        logic        sel;
        logic [1:0]  trans;
        logic        write;
        logic [2:0]  size;
        logic [11:0] addr;
        logic [31:0] wdata;
        logic [7:0]  waits;
        logic        check_resp;
        logic        want_error;
    } ahb_xfer_t;

    localparam int AHB_MAX = 1023;

    ahb_xfer_t   ahb_list [$];
    logic [31:0] ahb_data  [0:AHB_MAX];

    logic        ahb_dp_ours     = 1'b0;
    real         commit_edge     = -1.0;  // end of the data phase of the last COMMIT write
    logic        ahb_other_ready = 1'b1;
    logic        ahb_release     = 1'b0;

    assign ahb_ready = ahb_dp_ours ? ahb_readyout : ahb_other_ready;

    function automatic ahb_xfer_t xfer(logic write, logic [11:0] addr, logic [31:0] wdata,
                                       logic want_error = 1'b0);
        ahb_xfer_t x;
        x.sel        = 1'b1;
        x.trans      = T_NONSEQ;
        x.write      = write;
        x.size       = 3'd2;
        x.addr       = addr;
        x.wdata      = wdata;
        x.waits      = 8'd0;
        x.check_resp = 1'b1;
        x.want_error = want_error;
        return x;
    endfunction

    // A transfer to the other slave, which inserts wait states
    function automatic ahb_xfer_t other_xfer(logic write, int waits);
        ahb_xfer_t x;
        x            = xfer(write, 12'($urandom), $urandom);
        x.sel        = 1'b0;
        x.waits      = 8'(waits);
        x.check_resp = 1'b0;
        return x;
    endfunction

    function automatic ahb_xfer_t sized(ahb_xfer_t x, int size);
        x.size = 3'(size);
        return x;
    endfunction

    function automatic ahb_xfer_t typed(ahb_xfer_t x, logic [1:0] trans);
        x.trans = trans;
        return x;
    endfunction

    task automatic ahb_drive_address(int index);
        ahb_xfer_t x;
        ahb_burst <= 3'($urandom);
        ahb_prot  <= 4'($urandom);
        if (index < ahb_list.size()) begin
            x = ahb_list[index];
            ahb_sel   <= x.sel;
            ahb_trans <= x.trans;
            ahb_write <= x.write;
            ahb_size  <= x.size;
            ahb_addr  <= x.addr;
        end else begin
            ahb_sel   <= 1'b0;
            ahb_trans <= T_IDLE;
            ahb_write <= 1'($urandom);
            ahb_size  <= 3'($urandom);
            ahb_addr  <= 12'($urandom);
        end
    endtask

    // One master process serves every caller, so its loop is built only once
    int ahb_requests = 0;
    int ahb_served   = 0;

    task automatic ahb_post();
        ahb_requests++;
    endtask

    task automatic ahb_wait();
        wait (ahb_served == ahb_requests);
    endtask

    task automatic ahb_run();
        ahb_post();
        ahb_wait();
    endtask

    initial
        forever begin
            wait (ahb_requests != ahb_served);
            ahb_execute();
            ahb_served++;
        end

    // Runs ahb_list as one pipelined sequence and checks each response shape
    task automatic ahb_execute();
        int        total;
        int        next;
        int        current;
        int        data_cycles;
        logic      first_low;
        ahb_xfer_t x;

        total       = ahb_list.size();
        next        = 0;
        current     = -1;
        data_cycles = 0;
        first_low   = 1'b0;

        @(negedge hclk);
        if (ahb_release)
            hresetn = 1'b1;
        ahb_release     = 1'b0;
        ahb_dp_ours     = 1'b0;
        ahb_other_ready = 1'b1;
        ahb_drive_address(next);
        ahb_wdata <= $urandom;

        forever begin
            @(posedge hclk);

            // Data phase of the current transfer
            if (current >= 0) begin
                x = ahb_list[current];
                data_cycles++;
                if (x.sel) begin
                    if (!ahb_readyout) begin
                        if (data_cycles == 1 && ahb_resp)
                            first_low = 1'b1;
                        else
                            fail($sformatf("AHB %s 0x%03h: wait state without ERROR, or ERROR longer than two cycles",
                                           x.write ? "write" : "read", x.addr));
                        if (data_cycles > 4) begin
                            fail("AHB transfer never completes");
                            ahb_dp_ours     = 1'b0;
                            ahb_other_ready = 1'b1;
                        end
                    end else begin
                        ahb_data[current]  = ahb_rdata;
                        if (x.write && x.addr == A_CTRL && x.wdata[0] && x.trans == T_NONSEQ &&
                            x.size == 3'd2 && !ahb_resp)
                            commit_edge = $realtime;
                        if (ahb_resp && !(first_low && data_cycles == 2))
                            fail($sformatf("AHB %s 0x%03h: ERROR without its first cycle",
                                           x.write ? "write" : "read", x.addr));
                        if (!ahb_resp && data_cycles != 1)
                            fail($sformatf("AHB %s 0x%03h: OKAY after wait states",
                                           x.write ? "write" : "read", x.addr));
                        if ((x.trans == T_IDLE || x.trans == T_BUSY) && ahb_resp)
                            fail($sformatf("AHB %s transfer got ERROR", x.trans == T_IDLE ? "IDLE" : "BUSY"));
                        else if (x.check_resp && ahb_resp != x.want_error)
                            fail($sformatf("AHB %s 0x%03h size %0d: got %s, expected %s",
                                           x.write ? "write" : "read", x.addr, x.size,
                                           ahb_resp ? "ERROR" : "OKAY", x.want_error ? "ERROR" : "OKAY"));
                    end
                end else begin
                    if (!ahb_readyout)
                        fail("ahb_readyout low outside the block's own data phase");
                    ahb_data[current]  = 32'h0;
                end
            end

            // Address phase moves on
            if (ahb_ready) begin
                current     = (next < total) ? next : -1;
                next        = (next < total) ? next + 1 : next;
                data_cycles = 0;
                first_low   = 1'b0;
            end

            if (current < 0 && next >= total)
                break;

            @(negedge hclk);
            ahb_drive_address(next);
            if (current >= 0) begin
                x = ahb_list[current];
                ahb_dp_ours     = x.sel;
                ahb_other_ready = x.sel || (data_cycles + 1 > int'(x.waits));
                ahb_wdata      <= x.write ? x.wdata : $urandom;
            end else begin
                ahb_dp_ours     = 1'b0;
                ahb_other_ready = 1'b1;
                ahb_wdata      <= $urandom;
            end
        end
        ahb_list.delete();
    endtask

    task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic want_error = 1'b0);
        ahb_list.delete();
        ahb_list.push_back(xfer(1'b1, addr, data, want_error));
        ahb_run();
    endtask

    task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input logic want_error = 1'b0);
        ahb_list.delete();
        ahb_list.push_back(xfer(1'b0, addr, 32'h0, want_error));
        ahb_run();
        data = ahb_data[0];
    endtask

    task automatic reg_expect(logic [11:0] addr, logic [31:0] want, string label);
        logic [31:0] data;
        reg_read(addr, data);
        if (data !== want)
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", label, addr, data, want));
    endtask

    task automatic read_status(output logic pending, output logic busy, output int tasks);
        logic [31:0] data;
        reg_read(A_STATUS, data);
        pending = data[0];
        busy    = data[1];
        tasks   = int'(data[15:8]);
        if ((data & 32'hFFFF_00FC) != 0)
            fail($sformatf("STATUS unused bits read 0x%08h", data));
    endtask

    // STATUS after the six-cycle lag has passed
    task automatic status_expect(logic busy_want, int tasks_want, string label);
        logic pending;
        logic busy;
        int   tasks;
        wait_hclk(8);
        read_status(pending, busy, tasks);
        if (busy !== busy_want)
            fail($sformatf("%s: STATUS.BUSY %0d, expected %0d", label, busy, busy_want));
        if (tasks != tasks_want % 256)
            fail($sformatf("%s: STATUS.TASKS %0d, expected %0d", label, tasks, tasks_want % 256));
    endtask

    task automatic wait_not_pending(string label, int limit = 4000);
        logic   pending;
        logic   busy;
        int     tasks;
        longint start;
        start = hcycle;
        do begin
            read_status(pending, busy, tasks);
            if (pending && hcycle - start > limit) begin
                fail($sformatf("%s: STATUS.PENDING stays 1", label));
                break;
            end
        end while (pending);
    endtask

    task automatic write_config(int slot);
        for (int i = 0; i < config_size[slot]; i++)
            reg_write(config_addr[slot][i], config_data[slot][i]);
    endtask

    task automatic check_config(int slot, string label);
        for (int i = 0; i < config_size[slot]; i++)
            reg_expect(config_addr[slot][i], read_view(config_addr[slot][i], config_data[slot][i]), label);
    endtask

    task automatic commit(string label);
        reg_write(A_CTRL, 32'h1);
        wait_not_pending(label);
    endtask

    task automatic load_and_commit(int slot, string label);
        write_config(slot);
        commit(label);
    endtask

    // Pipelined reads of one register, one per hclk cycle, left running
    task automatic post_read_burst(logic [11:0] addr, int count);
        ahb_list.delete();
        for (int i = 0; i < count; i++)
            ahb_list.push_back(xfer(1'b0, addr, 32'h0));
        ahb_post();
    endtask

    // ==================================================================
    // Resets
    // ==================================================================

    // rst_n falls at a fraction of a clk period after a rising edge
    task automatic pulse_core_reset(real offset, int length);
        @(posedge clk);
        #(offset * clk_period);
        rst_n = 1'b0;
        #(length * clk_period);
        rst_n = 1'b1;
    endtask

    // The next ahb_run releases hresetn together with its first address phase
    task automatic hold_fabric_reset(int length);
        @(negedge hclk);
        hresetn = 1'b0;
        ahb_dp_ours     = 1'b0;
        ahb_other_ready = 1'b1;
        repeat (length - 1) @(negedge hclk);
        ahb_release = 1'b1;
    endtask

    task automatic pulse_fabric_reset(int length);
        @(negedge hclk);
        hresetn = 1'b0;
        ahb_dp_ours     = 1'b0;
        ahb_other_ready = 1'b1;
        repeat (length) @(negedge hclk);
        hresetn = 1'b1;
    endtask

    task automatic power_on_reset();
        rst_n   = 1'b0;
        hresetn = 1'b0;
        wait_hclk(4);
        @(negedge hclk);
        hresetn = 1'b1;
        wait_clk(3);
        #(0.37 * clk_period);
        rst_n = 1'b1;
        wait (core_live == 1'b1);
        wait_clk(2);
        streams_on = 1'b1;
    endtask

    // Checks the first edge after the core leaves reset, with both sources valid
    task automatic check_first_access(string label);
        wait (core_live == 1'b0);
        wait (core_live == 1'b1);
        @(posedge clk);
        if (!(task_tvalid && task_tready))
            fail($sformatf("%s: task not accepted on the first edge after the core left reset", label));
        if (!(fill_tvalid && fill_tready))
            fail($sformatf("%s: fill beat not accepted on the first edge after the core left reset", label));
    endtask

    // ==================================================================
    // Reset agents
    // ==================================================================

    // Tests post a pulse here and carry on, since fork blocks inside the
    // long test processes are split wrongly by Verilator with split cfuncs
    real core_reset_delay    = 0.0;
    real core_reset_offset   = 0.5;   // below 0, rst_n falls right at the delay
    int  core_reset_posted   = 0;
    int  core_reset_done     = 0;
    real fabric_reset_delay  = 0.0;
    int  fabric_reset_posted = 0;
    int  fabric_reset_done   = 0;

    initial
        forever begin
            wait (core_reset_posted != core_reset_done);
            #(core_reset_delay);
            if (core_reset_offset < 0.0) begin
                rst_n = 1'b0;
                #(4.0 * clk_period);
                rst_n = 1'b1;
            end else
                pulse_core_reset(core_reset_offset, 4);
            core_reset_done++;
        end

    initial
        forever begin
            wait (fabric_reset_posted != fabric_reset_done);
            #(fabric_reset_delay);
            pulse_fabric_reset(2);
            fabric_reset_done++;
        end

    task automatic post_core_reset(real delay, real offset);
        core_reset_delay  = delay;
        core_reset_offset = offset;
        core_reset_posted++;
    endtask

    task automatic post_fabric_reset(real delay);
        fabric_reset_delay = delay;
        fabric_reset_posted++;
    endtask

    task automatic wait_resets_done();
        wait (core_reset_done == core_reset_posted && fabric_reset_done == fabric_reset_posted);
    endtask

    // ==================================================================
    // Test: workload
    // ==================================================================

    // Only the workload at the supported hypothesis step of 1/4 pixel is held
    // to the rate; other cases (+case=NAME) report theirs
    localparam real VECTOR_CYCLES_MAX = 7.72;

    function automatic string percent(longint part, longint whole);
        return $sformatf("%0d (%0.1f%%)", part, 100.0 * real'(part) / real'(whole));
    endfunction

    function automatic string stage_rate(int index);
        if (stage_vectors[index] == 0)
            return $sformatf("stage %0d none", index + 1);
        return $sformatf("stage %0d %0.2f", index + 1, real'(stage_cycles[index]) / real'(stage_vectors[index]));
    endfunction

    task automatic test_workload();
        int     start_errors;
        int     vectors;
        real    vector_cycles;
        string  name;
        longint window;
        longint issue;
        longint refill;
        longint fills;

        if (!$value$plusargs("case=%s", name))
            name = "workload";
        load_case(name);
        start_errors = errors;
        load_and_commit(0, "workload commit");
        check_config(0, "workload readback");

        measure_start();
        vectors = 0;
        for (int t = 0; t < task_count; t++) begin
            queue_run(t, 0);
            vectors += task_vectors[t];
        end
        wait_vectors("workload", 16 * vectors + 50000);
        group_result("workload vectors", start_errors,
                     $sformatf("%0d tasks, %0d vectors", task_count, vectors_checked));

        start_errors = errors;
        vector_cycles = real'(last_vector_cycle - first_accept_cycle) / real'(vectors);
        $display("FIGURE vector_cycles %0.2f", vector_cycles);
        if (name == "workload" && vector_cycles > VECTOR_CYCLES_MAX)
            fail($sformatf("vector_cycles %0.3f is above %0.2f", vector_cycles, VECTOR_CYCLES_MAX));
        status_expect(1'b0, task_count, "workload status");
        group_result("workload rate", start_errors, $sformatf("%0.3f cycles per vector", vector_cycles));

        // Where the cycles go. The cost sink is always ready and no fill beat
        // can enter while a task runs, so every cycle beyond two between
        // vectors of one task is a window refill stall. Tile fills are the
        // cycles in which the oldest accepted task waits for its tiles.
        window = last_vector_cycle - first_accept_cycle;
        issue  = 2 * inner_count;
        refill = inner_sum - 2 * inner_count;
        fills  = fill_wait;
        $display("activity window %0d cycles: issue %s, refill stalls %s, tile fills %s, other %s",
                 window, percent(issue, window), percent(refill, window), percent(fills, window),
                 percent(window - issue - refill - fills, window));
        $display("activity stages %s, %s, %s cycles per vector, from the last vector of the task before",
                 stage_rate(0), stage_rate(1), stage_rate(2));
        $display("activity run %0d cycles to the last status read: refill stalls %s, tile fills %s, %0d fill beats",
                 cycle, percent(refill, cycle), percent(fills, cycle), beats_accepted);
    endtask

    // ==================================================================
    // Test: hits
    // ==================================================================

    task automatic test_hits();
        int  start_errors;
        real interval;

        load_case("hits");
        start_errors = errors;
        load_and_commit(0, "hits commit");
        ready_mode = 0;
        measure_start();
        run_checked(0, 0, "hits");
        group_result("hits vectors", start_errors, $sformatf("%0d vectors", vectors_checked));

        start_errors = errors;
        if (interval_count == 0) begin
            fail("no window-hit intervals measured");
            interval = 0.0;
        end else
            interval = real'(interval_sum) / real'(interval_count);
        $display("FIGURE issue_interval %0.2f", interval);
        if (interval_sum > 2 * interval_count)
            fail($sformatf("issue_interval %0.3f is above 2.0", interval));
        status_expect(1'b0, 1, "hits status");
        group_result("hits rate", start_errors,
                     $sformatf("%0d intervals, mean %0.3f", interval_count, interval));
    endtask

    // ==================================================================
    // Test: window
    // ==================================================================

    task automatic test_window();
        int start_errors;

        load_case("window");
        start_errors = errors;
        load_and_commit(0, "window commit");
        ready_mode = 1;
        ready_pct  = 50;
        queue_run(0, 0);
        wait_vectors("window task 0", run_limit(0));
        ready_pct = 85;
        for (int t = 1; t < task_count; t++)
            run_checked(t, 0, $sformatf("window task %0d", t));
        status_expect(1'b0, task_count, "window status");
        group_result("window and misses", start_errors, $sformatf("%0d vectors", vectors_checked));
    endtask

    // ==================================================================
    // Test: edges
    // ==================================================================

    task automatic test_edges();
        int start_errors;
        int edge_tasks;
        int slot;

        load_case("edges");
        start_errors = errors;
        load_and_commit(0, "edges commit");
        ready_mode = 1;
        ready_pct  = 75;
        slot = 0;
        for (int t = 0; t < task_count; t++) begin
            // Drain, then commit the next configuration
            if (task_config[t] != slot) begin
                wait_vectors("edges", 40 * cost_count + 20000);
                slot = task_config[t];
                load_and_commit(slot, $sformatf("edges commit of configuration %0d", slot));
            end
            queue_run(t, 0);
        end
        wait_vectors("edges", 40 * cost_count + 20000);
        edge_tasks = task_count;
        group_result("edges", start_errors, $sformatf("%0d tasks, %0d vectors", task_count, vectors_checked));

        load_case("refpix");
        start_errors = errors;
        load_and_commit(0, "refpix commit");
        ready_mode = 0;
        run_checked(0, 2, "refpix");
        status_expect(1'b0, edge_tasks + 1, "refpix status");
        group_result("refpix", start_errors, "");
    endtask

    // ==================================================================
    // Test: order
    // ==================================================================

    task automatic test_order();
        int   start_errors;
        int   seen;
        int   held_beats;
        logic pending;
        logic busy;
        int   tasks;

        load_case("short");
        load_and_commit(0, "order commit");

        // Task ahead of its fills
        start_errors = errors;
        queue_task(0);
        wait_accepted("task before fills", 1, 64);
        seen = vectors_seen;
        wait_clk(300);
        if (vectors_seen != seen)
            fail("cost vectors before any fill beat");
        wait_hclk(8);
        read_status(pending, busy, tasks);
        if (!busy)
            fail("STATUS.BUSY is 0 with a task accepted");
        queue_expect(0);
        queue_fills(0, 1);

        // Next fills right behind fill_tlast, with no task offered for them
        queue_fills(0, 0);
        wait_vectors("task before fills", run_limit(0));
        group_result("task before fills", start_errors, "");

        // Fills ahead of the task, and a third fill held behind full tiles
        start_errors = errors;
        wait_beats("fills before task", 5000);
        queue_fills(0, 2);
        wait_clk(1000);
        held_beats = 0;
        foreach (fill_q[i])
            if (fill_q[i][134:132] < 3'd4)
                held_beats++;
        if (held_beats != task_fill_beats[0])
            fail($sformatf("%0d fill beats accepted for full tiles", task_fill_beats[0] - held_beats));
        queue_task(0);
        queue_expect(0);
        wait_vectors("fills before task", run_limit(0));
        group_result("fills before task", start_errors, "");

        // Interleaved destinations and discarded beats
        start_errors = errors;
        wait_beats("interleaved fills", 5000);
        queue_task(0);
        queue_expect(0);
        wait_vectors("interleaved fills", run_limit(0));
        group_result("interleaved and dest 4-7", start_errors, "");

        // Fills during a running task, tasks offered ahead, gaps on both
        start_errors = errors;
        fill_gap = 30;
        task_gap = 50;
        queue_run(0, 2);
        queue_run(0, 1);
        wait_vectors("fills during a task", 2 * run_limit(0));
        fill_gap = 0;
        task_gap = 0;
        status_expect(1'b0, 5, "order status");
        group_result("fills during a task", start_errors, "");
    endtask

    // ==================================================================
    // Test: backpressure
    // ==================================================================

    task automatic test_backpressure();
        int   start_errors;
        int   beats;
        int   accepted;
        logic pending;
        logic busy;
        int   tasks;

        load_case("short");
        load_and_commit(0, "backpressure commit");

        // Random bursts of 1 to 1000 cycles
        start_errors = errors;
        ready_mode = 2;
        burst_pct  = 2;
        run_checked(0, 0, "bursts");
        group_result("ready bursts", start_errors, $sformatf("%0d vectors", vectors_checked));

        // Last vector held with the next task and fills waiting
        start_errors = errors;
        hold_last        = 1'b1;
        hold_last_cycles = 1000;
        accepted = tasks_accepted;
        queue_run(0, 0);
        queue_run(0, 2);
        wait (hold_active == 1'b1);
        wait_clk(200);
        beats = fill_q.size();
        if (tasks_accepted != accepted + 2)
            fail("next task not accepted while the last vector is held");
        wait_hclk(8);
        read_status(pending, busy, tasks);
        if (!busy)
            fail("STATUS.BUSY is 0 while the last vector is held");
        if (tasks != 1)
            fail($sformatf("STATUS.TASKS %0d while the last vector is held, expected 1", tasks));
        wait (hold_active == 1'b0);
        if (fill_q.size() != beats)
            fail("fill beats accepted while the last vector was held");
        wait_vectors("held last vector", 2 * run_limit(0));
        group_result("held last vector", start_errors, "");

        // Bursts during refills and at the last vector
        start_errors = errors;
        hold_last        = 1'b1;
        hold_last_cycles = 300;
        queue_run(0, 0);
        queue_run(0, 0);
        wait_vectors("bursts, back-to-back", 2 * run_limit(0) + 5000);
        status_expect(1'b0, 5, "backpressure status");
        ready_mode = 0;
        group_result("bursts back-to-back", start_errors, $sformatf("%0d vectors", vectors_checked));
    endtask

    // ==================================================================
    // Test: ahb
    // ==================================================================

    function automatic logic [31:0] pattern(int index, int salt);
        return 32'h9E37_79B9 * (index + 1) ^ (32'h85EB_CA6B * salt);
    endfunction

    task automatic check_all_held(int salt, string label);
        for (int i = 0; i < HELD_COUNT; i++)
            reg_expect(held_address(i), read_view(held_address(i), pattern(i, salt)), label);
    endtask

    task automatic write_all_held(int salt);
        for (int i = 0; i < HELD_COUNT; i++)
            reg_write(held_address(i), pattern(i, salt));
    endtask

    task automatic test_ahb();
        int          start_errors;
        logic [31:0] data;
        logic [11:0] unmapped [12];
        ahb_xfer_t   other;
        logic        pending;
        logic        busy;
        int          tasks;

        // Reset values
        start_errors = errors;
        reg_expect(A_CTRL, 32'h0, "reset CTRL");
        reg_expect(A_STATUS, 32'h0, "reset STATUS");
        reg_expect(A_ID, ID_VALUE, "ID");
        group_result("reset values and ID", start_errors, "");

        // Every held register, unused bits and sign extension
        start_errors = errors;
        write_all_held(1);
        check_all_held(1, "held registers");
        for (int i = 0; i < HELD_COUNT; i++) begin
            reg_write(held_address(i), 32'hFFFF_FFFF);
            reg_expect(held_address(i), read_view(held_address(i), 32'hFFFF_FFFF), "all ones");
            reg_write(held_address(i), 32'h0000_0000);
            reg_expect(held_address(i), 32'h0, "all zeros");
            reg_write(held_address(i), 32'h0080_0000);
            reg_expect(held_address(i), read_view(held_address(i), 32'h0080_0000), "bit 23");
            reg_write(held_address(i), 32'hFF7F_FFFF);
            reg_expect(held_address(i), read_view(held_address(i), 32'hFF7F_FFFF), "bits 22:0");
        end
        write_all_held(2);
        check_all_held(2, "held registers");
        reg_write(A_CTRL, 32'hFFFF_FFFE);
        reg_expect(A_CTRL, 32'h0, "CTRL");
        reg_expect(A_STATUS, 32'h0, "CTRL write without COMMIT");
        group_result("register access", start_errors, "");

        // Read in the data phase after a write to the same register
        start_errors = errors;
        ahb_list.delete();
        for (int i = 0; i < HELD_COUNT; i++) begin
            ahb_list.push_back(xfer(1'b1, held_address(i), pattern(i, 3)));
            ahb_list.push_back(xfer(1'b0, held_address(i), 32'h0));
            ahb_list.push_back(xfer(1'b1, held_address(i), pattern(i, 4)));
            ahb_list.push_back(xfer(1'b1, held_address(HELD_COUNT - 1 - i), pattern(HELD_COUNT - 1 - i, 4)));
            ahb_list.push_back(xfer(1'b0, held_address(i), 32'h0));
        end
        ahb_run();
        for (int i = 0; i < HELD_COUNT; i++) begin
            if (ahb_data[5 * i + 1] !== read_view(held_address(i), pattern(i, 3)))
                fail($sformatf("read after write 0x%03h: 0x%08h", held_address(i), ahb_data[5 * i + 1]));
            if (ahb_data[5 * i + 4] !== read_view(held_address(i), pattern(i, 4)))
                fail($sformatf("read after two writes 0x%03h: 0x%08h", held_address(i), ahb_data[5 * i + 4]));
        end
        check_all_held(4, "after pipelined writes");
        group_result("read after write", start_errors, "");

        // ERROR responses, each leaving every register unchanged
        start_errors = errors;
        unmapped = '{12'h00C, 12'h020, 12'h024, 12'h0FC, 12'h130, 12'h13C,
                     12'h170, 12'h17C, 12'h180, 12'h400, 12'h800, 12'hFFC};
        for (int i = 0; i < 12; i++) begin
            reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
            reg_read(unmapped[i], data, 1'b1);
        end
        for (int i = 0; i < HELD_COUNT; i += 3) begin
            for (int size = 0; size < 8; size++) begin
                if (size == 2)
                    continue;
                ahb_list.delete();
                ahb_list.push_back(sized(xfer(1'b1, held_address(i), 32'h5A5A_5A5A, 1'b1), size));
                ahb_list.push_back(sized(xfer(1'b0, held_address(i), 32'h0, 1'b1), size));
                ahb_run();
            end
            for (int offset = 1; offset < 4; offset++) begin
                reg_write(held_address(i) + 12'(offset), 32'h5A5A_5A5A, 1'b1);
                reg_read(held_address(i) + 12'(offset), data, 1'b1);
            end
        end
        for (int offset = 1; offset < 4; offset++) begin
            reg_write(A_CTRL + 12'(offset), 32'hFFFF_FFFF, 1'b1);
            reg_read(A_ID + 12'(offset), data, 1'b1);
        end
        reg_write(A_STATUS, 32'hFFFF_FFFF, 1'b1);
        reg_write(A_ID, 32'h0000_0000, 1'b1);
        reg_expect(A_ID, ID_VALUE, "ID after write");
        reg_expect(A_STATUS, 32'h0, "STATUS after write");
        reg_expect(A_CTRL, 32'h0, "CTRL after errors");

        // ERROR in a pipeline, with the next transfer waiting behind it
        ahb_list.delete();
        ahb_list.push_back(xfer(1'b1, 12'h020, 32'h1, 1'b1));
        ahb_list.push_back(xfer(1'b1, held_address(0), 32'h1234_5678));
        ahb_list.push_back(xfer(1'b0, 12'h180, 32'h0, 1'b1));
        ahb_list.push_back(xfer(1'b0, held_address(0), 32'h0));
        ahb_list.push_back(xfer(1'b1, A_ID, 32'h0, 1'b1));
        ahb_list.push_back(xfer(1'b0, A_ID, 32'h0));
        ahb_run();
        if (ahb_data[3] !== 32'h1234_5678)
            fail($sformatf("read behind an ERROR returns 0x%08h", ahb_data[3]));
        if (ahb_data[5] !== ID_VALUE)
            fail($sformatf("ID behind an ERROR reads 0x%08h", ahb_data[5]));
        reg_write(held_address(0), pattern(0, 4));
        check_all_held(4, "after ERROR transfers");
        group_result("ERROR responses", start_errors, "");

        // IDLE and BUSY transfers, and transfers to other slaves
        start_errors = errors;
        ahb_list.delete();
        for (int i = 0; i < HELD_COUNT; i++) begin
            ahb_list.push_back(typed(xfer(1'b1, held_address(i), 32'h0BAD_0BAD), (i % 2 == 0) ? T_IDLE : T_BUSY));
            other = other_xfer(1'b1, 0);
            other.addr = held_address(i);
            ahb_list.push_back(other);
        end
        ahb_list.push_back(typed(xfer(1'b1, A_CTRL, 32'h1), T_IDLE));
        ahb_list.push_back(typed(xfer(1'b1, A_CTRL, 32'h1), T_BUSY));
        ahb_list.push_back(typed(xfer(1'b1, 12'h020, 32'h1), T_IDLE));
        ahb_list.push_back(typed(xfer(1'b0, 12'h003, 32'h0), T_BUSY));
        ahb_run();
        check_all_held(4, "after IDLE, BUSY and unselected transfers");
        reg_expect(A_STATUS, 32'h0, "IDLE COMMIT");
        group_result("IDLE, BUSY and unselected", start_errors, "");

        // Transfers waiting behind another slave's wait states
        start_errors = errors;
        for (int waits = 1; waits <= 4; waits++) begin
            ahb_list.delete();
            ahb_list.push_back(other_xfer(1'b1, waits));
            ahb_list.push_back(xfer(1'b1, A_D1, 32'hC0DE_0000 + waits));
            ahb_list.push_back(other_xfer(1'b0, waits));
            ahb_list.push_back(xfer(1'b0, A_D1, 32'h0));
            ahb_list.push_back(other_xfer(1'b1, waits));
            ahb_list.push_back(xfer(1'b0, 12'h020, 32'h0, 1'b1));
            ahb_list.push_back(other_xfer(1'b0, waits));
            ahb_list.push_back(xfer(1'b1, A_STATUS, 32'h0, 1'b1));
            ahb_list.push_back(other_xfer(1'b1, waits));
            ahb_list.push_back(xfer(1'b0, A_ID, 32'h0));
            ahb_run();
            if (ahb_data[3] !== 32'hC0DE_0000 + waits)
                fail($sformatf("write behind %0d wait states: D1 reads 0x%08h", waits, ahb_data[3]));
            if (ahb_data[9] !== ID_VALUE)
                fail($sformatf("read behind %0d wait states: ID reads 0x%08h", waits, ahb_data[9]));
            reg_expect(A_D1, 32'hC0DE_0000 + waits, "write behind wait states");
        end
        reg_write(A_D1, pattern(0, 4));
        group_result("waited transfers", start_errors, "");

        // STATUS, PENDING and held writes during a commit
        start_errors = errors;
        load_case("short");
        load_and_commit(0, "ahb commit");
        check_config(0, "committed configuration");
        queue_task(0);
        wait_accepted("ahb status", 1, 64);
        status_expect(1'b1, 0, "task accepted without fills");
        ready_force_low = 1'b1;
        queue_fills(0, 0);
        queue_expect(0);
        wait (cost_tvalid === 1'b1);
        reg_write(A_CTRL, 32'h1);
        read_status(pending, busy, tasks);
        if (!pending || !busy)
            fail($sformatf("commit behind a stalled task: PENDING %0d BUSY %0d", pending, busy));
        reg_write(A_CTRL, 32'h1, 1'b1);
        for (int i = 0; i < config_size[0]; i++)
            reg_write(config_addr[0][i], ~config_data[0][i], 1'b1);
        check_config(0, "held registers written while PENDING");
        ready_force_low = 1'b0;
        wait_vectors("ahb status", run_limit(0));
        wait_not_pending("commit after the task");
        status_expect(1'b0, 1, "after one task");
        group_result("STATUS and PENDING", start_errors, "");
    endtask

    // ==================================================================
    // Test: commit
    // ==================================================================

    task automatic test_commit();
        int          start_errors;
        int          accepted;
        logic        pending;
        logic        busy;
        int          tasks;
        int          last;

        load_case("commit");
        if (config_size[1] == 0 || task_count < 3 || task_config[0] != 0 ||
            task_config[1] != 1 || task_config[2] != 1)
            fail("case commit does not hold two configurations over tasks 0, 1 and 2");

        // First configuration, then a commit behind an accepted task
        start_errors = errors;
        load_and_commit(0, "commit 0");
        check_config(0, "configuration 0");
        queue_task(0);
        wait_accepted("commit, task 0", 1, 64);
        write_config(1);
        reg_write(A_CTRL, 32'h1);
        forbid_task = 1'b1;
        read_status(pending, busy, tasks);
        if (!pending)
            fail("STATUS.PENDING is 0 with a commit behind an accepted task");
        reg_write(A_CTRL, 32'h1, 1'b1);
        reg_write(config_addr[1][0], ~config_data[1][0], 1'b1);
        reg_write(config_addr[1][config_size[1] - 1], 32'h0, 1'b1);
        check_config(1, "held registers during PENDING");

        // Task offered while the commit waits
        queue_task(1);
        wait_clk(200);
        queue_fills(0, 0);
        queue_expect(0);
        wait_vectors("commit, task 0", run_limit(0));
        if (forbid_task)
            fail("commit, task 0: last vector not seen");
        forbid_task = 1'b0;
        group_result("commit behind a task", start_errors, "");

        // New configuration from the next task on
        start_errors = errors;
        queue_fills(1, 0);
        queue_expect(1);
        wait_accepted("commit, task 1", 2, 20000);
        wait_not_pending("commit 1");
        wait_clk(300);
        reg_write(A_CTRL, 32'h1);
        queue_run(2, 2);
        wait_vectors("commit, tasks 1 and 2", run_limit(1) + run_limit(2));
        wait_not_pending("commit between tasks");
        group_result("commit between tasks", start_errors, "");

        // A commit straight after the last one falls
        start_errors = errors;
        last = config_size[1] - 1;
        for (int i = 0; i < last; i++)
            reg_write(config_addr[1][i], config_data[1][i]);
        reg_write(config_addr[1][last], config_data[0][last]);
        commit("commit, one register old");
        ahb_list.delete();
        ahb_list.push_back(xfer(1'b1, config_addr[1][last], config_data[1][last]));
        ahb_list.push_back(xfer(1'b1, A_CTRL, 32'h1));
        ahb_run();
        reg_write(A_CTRL, 32'h1, 1'b1);
        wait_not_pending("commit, back to back");
        check_config(1, "configuration 1");
        run_checked(2, 0, "commit, task 2 again");
        status_expect(1'b0, 4, "commit status");
        group_result("commit after a commit", start_errors, "");
    endtask

    // ==================================================================
    // Test: core_reset
    // ==================================================================

    // Resets the core at a point in the traffic given by scenario
    //   0 vectors flowing, 1 fills streaming, 2 task waiting for fills,
    //   3 last vector held
    task automatic core_reset_in_traffic(int scenario, real offset, int old_count);
        int       seen;
        int       beats;
        int       values [$];
        logic     zero_seen;
        int       value;
        string    label;

        label = $sformatf("core reset, scenario %0d at %0.2f", scenario, offset);
        seen  = vectors_seen;
        beats = beats_accepted;
        case (scenario)
            0: begin
                queue_run(0, 0);
                while (vectors_seen < seen + 300)
                    @(posedge clk);
            end
            1: begin
                queue_run(0, 2);
                while (beats_accepted < beats + 300)
                    @(posedge clk);
            end
            2: begin
                queue_task(0);
                wait_clk(40);
                queue_task(0);
            end
            default: begin
                hold_last        = 1'b1;
                hold_last_cycles = 1000000;
                queue_run(0, 0);
                wait (hold_active == 1'b1);
            end
        endcase
        if (fill_q.size() == 0)
            queue_fills(0, 0);
        if (task_q.size() == 0)
            queue_task(0);

        post_read_burst(A_STATUS, 40);
        post_core_reset(6.0 * HCLK_PERIOD, offset);
        wait (core_live == 1'b0);
        hold_active = 1'b0;
        hold_last   = 1'b0;
        flush_streams();
        queue_run(0, 2);
        check_first_access(label);
        ahb_wait();
        wait_resets_done();

        // TASKS across the reset
        zero_seen = 1'b0;
        for (int i = 0; i < 40; i++) begin
            value = int'(ahb_data[i][15:8]);
            if (value == 0)
                zero_seen = 1'b1;
            else if (value != old_count || zero_seen)
                fail($sformatf("%s: STATUS.TASKS read %0d (old count %0d)", label, value, old_count));
        end
        if (!zero_seen)
            fail($sformatf("%s: STATUS.TASKS not cleared", label));

        wait_vectors(label, run_limit(0));
    endtask

    // Core reset steps, in core cycles from the edge that ends the data phase
    // of the COMMIT write. rst_n is low for four cycles and the core leaves
    // reset at the third edge after it rises, so the first step's reset is
    // over by the COMMIT edge. Each test checks against a measured commit
    // that the last step starts after the handshake has ended.
    localparam int  CORE_STEP_FIRST = -8;
    localparam int  CORE_STEP_LAST  = 22;
    localparam int  SAMPLE_VECTORS  = 64;
    localparam real STEP_MARGIN     = 3.0;

    real commit_ready_min = 0.0;
    real commit_ready_max = 0.0;
    real commit_end_min   = 0.0;
    real commit_end_max   = 0.0;

    // Times undisturbed commits at the ports with the core idle, by the edge
    // where task_tready is low and the first STATUS read with PENDING 0
    task automatic measure_commit(int count, string label);
        real ready;
        real done;

        commit_ready_min = 1.0e9;
        commit_ready_max = -1.0;
        commit_end_min   = 1.0e9;
        commit_end_max   = -1.0;
        for (int n = 0; n < count; n++) begin
            wait_hclk(1 + n % 3);
            ready_low_first = -1.0;
            ahb_list.delete();
            ahb_list.push_back(xfer(1'b1, A_CTRL, 32'h1));
            for (int i = 0; i < 16; i++)
                ahb_list.push_back(xfer(1'b0, A_STATUS, 32'h0));
            ahb_run();

            ready = (ready_low_first - commit_edge) / clk_period;
            done  = -1.0;
            for (int i = 1; i <= 16 && done < 0.0; i++)
                if (!ahb_data[i][0])
                    done = (i - 1) * HCLK_PERIOD / clk_period;
            if (ready_low_first < commit_edge)
                fail($sformatf("%s: task_tready not low during the commit", label));
            if (done < 0.0) begin
                fail($sformatf("%s: STATUS.PENDING still 1 16 hclk cycles after COMMIT", label));
                wait_not_pending(label);
            end
            commit_ready_min = (ready < commit_ready_min) ? ready : commit_ready_min;
            commit_ready_max = (ready > commit_ready_max) ? ready : commit_ready_max;
            commit_end_min   = (done < commit_end_min) ? done : commit_end_min;
            commit_end_max   = (done > commit_end_max) ? done : commit_end_max;
        end
    endtask

    // Checks that the COMMIT write ended at the edge the caller timed its reset from
    function automatic void check_commit_edge(real expected, string label);
        if (commit_edge < expected - 0.001 || commit_edge > expected + 0.001)
            fail($sformatf("%s: COMMIT data phase ended at %0.3f ns, expected %0.3f ns",
                           label, commit_edge, expected));
    endfunction

    // Task 0 until its first vectors are checked, then a core reset drops the rest
    task automatic run_sampled(string label);
        longint start;

        queue_task(0);
        queue_fills(0, 0);
        for (int i = 0; i < SAMPLE_VECTORS; i++)
            expect_q.push_back(task_cost_first[0] + i);
        vector_stop = vectors_seen + SAMPLE_VECTORS;
        start = cycle;
        while (expect_q.size() != 0) begin
            @(posedge clk);
            if (cycle - start > run_limit(0)) begin
                fail($sformatf("%s: cost vectors stopped", label));
                stream_state(label);
                break;
            end
        end
        post_core_reset(0.0, 0.5);
        wait_resets_done();
        flush_streams();
        vector_stop = -1;
        wait (core_live == 1'b1);
    endtask

    // rst_n falls a number of core cycles and a random fraction after the
    // COMMIT edge, and the commit must then complete with the held registers
    // as written
    task automatic core_reset_in_commit(int step, logic task_running);
        string label;
        real   fraction;
        real   edge_time;
        int    entries;

        fraction = real'($urandom_range(999)) / 1000.0;
        label = $sformatf("core reset %0.3f cycles into a commit", step + fraction);
        if (task_running)
            label = {label, " behind a task"};
        load_and_commit(2, label);
        write_config(0);
        if (task_running) begin
            lenient = 1'b1;
            ready_force_low = 1'b1;
            queue_task(0);
            queue_fills(0, 0);
            while (cost_tvalid !== 1'b1)
                @(posedge clk);
        end

        // The write posted on the next hclk edge ends its data phase two edges later
        entries = core_entries;
        @(posedge hclk);
        edge_time = $realtime + 3.0 * HCLK_PERIOD;
        post_core_reset(3.0 * HCLK_PERIOD + (step + fraction) * clk_period, -1.0);
        @(posedge hclk);
        reg_write(A_CTRL, 32'h1);
        check_commit_edge(edge_time, label);
        wait (core_entries > entries);
        if (task_running) begin
            flush_streams();
            ready_force_low = 1'b0;
        end
        wait_resets_done();
        wait (core_live == 1'b1);
        lenient = 1'b0;

        wait_not_pending(label);
        check_config(0, {label, ", held registers"});
        run_sampled(label);
    endtask

    task automatic test_core_reset();
        int   start_errors;
        real  offsets [4];

        load_case("short");
        load_and_commit(0, "core reset commit");
        offsets = '{0.13, 0.37, 0.61, 0.89};

        // Three tasks so the count is not one
        start_errors = errors;
        for (int r = 0; r < 3; r++)
            queue_run(0, 0);
        wait_vectors("core reset, first tasks", 3 * run_limit(0));
        status_expect(1'b0, 3, "before the core reset");
        group_result("tasks before reset", start_errors, "");

        start_errors = errors;
        for (int s = 0; s < 4; s++) begin
            core_reset_in_traffic(s, offsets[s], s == 0 ? 3 : 1);
            status_expect(1'b0, 1, "after the core reset");
        end
        ready_mode = 0;
        check_config(0, "held registers after core resets");
        group_result("core reset in traffic", start_errors, "");

        // Length of the handshake against the span of the steps. The core
        // enters reset two to three cycles after rst_n falls.
        start_errors = errors;
        measure_commit(6, "core reset steps");
        if (real'(CORE_STEP_LAST) + 2.0 < commit_end_max + STEP_MARGIN)
            fail($sformatf("last core reset step %0d is inside the handshake (PENDING low at %0.2f cycles)",
                           CORE_STEP_LAST, commit_end_max));
        group_result("commit handshake", start_errors,
                     $sformatf("task_tready low at %0.2f to %0.2f, PENDING low at %0.2f to %0.2f core cycles",
                               commit_ready_min, commit_ready_max, commit_end_min, commit_end_max));

        start_errors = errors;
        core_reset_in_commit(0, 1'b1);
        for (int step = CORE_STEP_FIRST; step <= CORE_STEP_LAST; step++)
            core_reset_in_commit(step, 1'b0);
        run_checked(0, 0, "after commit resets");
        status_expect(1'b0, 1, "after commit resets");
        group_result("core reset in commit", start_errors,
                     $sformatf("steps %0d to %0d", CORE_STEP_FIRST, CORE_STEP_LAST));
    endtask

    // ==================================================================
    // Test: fabric_reset
    // ==================================================================

    // Fabric reset steps, in hclk cycles from the COMMIT edge. hresetn falls
    // half a cycle after the step's edge, so step -1 resets the write's own
    // data phase.
    localparam int FABRIC_STEP_FIRST = -1;
    localparam int FABRIC_STEP_LAST  = 9;

    // hresetn falls during a commit. PENDING must fall by itself and the held
    // registers stay. A copy that the core started, seen as the task_tready
    // low edge of an idle core, must have completed; otherwise the commit
    // written after the reset must take effect.
    task automatic fabric_reset_in_commit(int step, logic task_running);
        string label;
        real   edge_time;
        logic  copied;

        label = $sformatf("fabric reset %0d cycles into a commit", step);
        if (task_running)
            label = {label, " behind a task"};
        load_and_commit(2, label);
        write_config(0);
        if (task_running) begin
            lenient = 1'b1;
            ready_force_low = 1'b1;
            queue_task(0);
            queue_fills(0, 0);
            while (cost_tvalid !== 1'b1)
                @(posedge clk);
        end

        @(posedge hclk);
        ready_low_first = -1.0;
        edge_time = $realtime + 3.0 * HCLK_PERIOD;
        post_fabric_reset((3.0 + step) * HCLK_PERIOD);
        @(posedge hclk);
        reg_write(A_CTRL, 32'h1);
        check_commit_edge(edge_time, label);
        wait_resets_done();

        check_config(0, {label, ", held registers"});
        wait_not_pending(label);
        copied = !task_running && ready_low_first >= edge_time;
        if (copied)
            run_checked(0, 0, {label, ", copy before the reset"});
        reg_write(A_CTRL, 32'h1);
        if (task_running) begin
            wait_hclk(10);
            ready_force_low = 1'b0;
            wait (owner_q.size() == 0);
            expect_q.delete();
            lenient = 1'b0;
        end
        wait_not_pending(label);
        if (!copied)
            run_checked(0, 0, label);
    endtask

    // Drives the transfer by hand, because hresetn has to fall in the first
    // ERROR cycle, which the master process treats as part of one transfer
    task automatic fabric_reset_in_error(logic write, logic [11:0] addr, string label);
        @(negedge hclk);
        ahb_sel   <= 1'b1;
        ahb_trans <= T_NONSEQ;
        ahb_write <= write;
        ahb_size  <= 3'd2;
        ahb_addr  <= addr;

        @(negedge hclk);
        ahb_sel   <= 1'b0;
        ahb_trans <= T_IDLE;
        ahb_wdata <= $urandom;
        if (ahb_readyout !== 1'b0 || ahb_resp !== 1'b1)
            fail($sformatf("%s: no first ERROR cycle (readyout %b, resp %b)", label, ahb_readyout, ahb_resp));

        hresetn         = 1'b0;
        ahb_dp_ours     = 1'b0;
        ahb_other_ready = 1'b1;
        repeat (2) begin
            @(negedge hclk);
            if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
                fail($sformatf("%s: readyout %b, resp %b while hresetn is low", label, ahb_readyout, ahb_resp));
        end
        hresetn = 1'b1;

        @(negedge hclk);
        if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
            fail($sformatf("%s: readyout %b, resp %b after hresetn rose", label, ahb_readyout, ahb_resp));
        reg_expect(A_ID, ID_VALUE, {label, ", next read"});
    endtask

    // hresetn and the bus change this long after an hclk edge, inside the
    // 375 ps input budget of hresetn
    localparam real CUT_DELAY = 0.2;

    // Write whose data phase ends at an edge that samples hresetn low.
    // hresetn falls CUT_DELAY after the address-phase edge and stays low for
    // the next two edges. From then on the manager drives IDLE, and after
    // each edge HWDATA is fixed with the random_mask bits from $urandom.
    // data is on HWDATA only before the reset.
    task automatic write_cut_by_reset(logic [11:0] addr, logic [31:0] data,
                                      logic [31:0] fixed, logic [31:0] random_mask,
                                      output logic [31:0] edge_data);
        // Address phase
        @(negedge hclk);
        ahb_sel   <= 1'b1;
        ahb_trans <= T_NONSEQ;
        ahb_write <= 1'b1;
        ahb_size  <= 3'd2;
        ahb_addr  <= addr;
        ahb_wdata <= data;

        // Manager in reset
        @(posedge hclk);
        #(CUT_DELAY);
        hresetn         = 1'b0;
        ahb_dp_ours     = 1'b0;
        ahb_other_ready = 1'b1;
        ahb_trans <= T_IDLE;
        edge_data = fixed | ($urandom & random_mask);
        ahb_wdata <= edge_data;

        @(posedge hclk);
        #(CUT_DELAY);
        ahb_wdata <= fixed | ($urandom & random_mask);

        // Release after the second low edge
        @(posedge hclk);
        #(CUT_DELAY);
        hresetn = 1'b1;
    endtask

    // Every held register keeps its value through a cut write
    task automatic held_writes_cut_by_reset(logic [31:0] random_mask, string label);
        logic [11:0] addr;
        logic [31:0] old_data;
        logic [31:0] edge_data;

        for (int i = 0; i < HELD_COUNT; i++) begin
            addr     = held_address(i);
            old_data = pattern(i, random_mask == 0 ? 5 : 6);
            reg_write(addr, old_data);
            reg_expect(addr, read_view(addr, old_data), {label, ", before the cut"});

            write_cut_by_reset(addr, ~old_data, 32'h0, random_mask, edge_data);
            reg_expect(addr, read_view(addr, old_data),
                       $sformatf("%s, write of 0x%08h cut by hresetn with HWDATA 0x%08h",
                                 label, ~old_data, edge_data));
        end
    endtask

    // A COMMIT write cut the same way starts no commit. The held registers
    // carry configuration 2 against the core's 0, so a copy would show in
    // the costs of task 0. HWDATA keeps the COMMIT bit set through the reset.
    task automatic commit_cut_by_reset(logic [31:0] random_mask, string label);
        logic [31:0] edge_data;

        write_config(2);
        ready_low_first = -1.0;
        write_cut_by_reset(A_CTRL, 32'h1, 32'h1, random_mask, edge_data);
        label = $sformatf("%s, COMMIT cut by hresetn with HWDATA 0x%08h", label, edge_data);

        // PENDING and the commit window
        ahb_list.delete();
        for (int i = 0; i < 16; i++)
            ahb_list.push_back(xfer(1'b0, A_STATUS, 32'h0));
        ahb_run();
        for (int i = 0; i < 16; i++)
            if (ahb_data[i][0] !== 1'b0) begin
                fail($sformatf("%s: STATUS.PENDING reads 1 at edge %0d after hresetn rose", label, i + 2));
                break;
            end
        if (ready_low_first >= 0.0)
            fail($sformatf("%s: task_tready fell at %0.3f ns with the core idle", label, ready_low_first));

        // Held registers and the core's copy
        check_config(2, {label, ", held registers"});
        run_checked(0, 0, label);
    endtask

    task automatic test_fabric_reset();
        int          start_errors;
        int          seen;
        logic [31:0] data;

        load_case("short");
        load_and_commit(0, "fabric reset commit");

        // Streams run on through fabric resets
        start_errors = errors;
        ready_mode = 1;
        ready_pct  = 90;
        queue_run(0, 0);
        queue_run(0, 2);
        while (vectors_seen < 500)
            @(posedge clk);
        seen = vectors_seen;
        pulse_fabric_reset(2);
        wait_clk(24);
        if (vectors_seen == seen)
            fail("cost vectors stopped during a fabric reset");
        while (tasks_completed < 1)
            @(posedge clk);
        wait_clk(100);
        pulse_fabric_reset(7);
        wait_vectors("fabric reset in traffic", 2 * run_limit(0));
        ready_mode = 0;
        status_expect(1'b0, 2, "after fabric resets");
        check_config(0, "held registers after fabric resets");
        group_result("fabric reset in traffic", start_errors, "");

        // First transfer after hresetn rises
        start_errors = errors;
        for (int i = 0; i < 3; i++) begin
            hold_fabric_reset(2);
            ahb_list.delete();
            ahb_list.push_back(xfer(1'b1, A_D3, 32'h0000_1357 + i));
            ahb_list.push_back(xfer(1'b0, A_D3, 32'h0));
            ahb_run();
            if (ahb_data[1] !== 32'h0000_1357 + i)
                fail($sformatf("write in the first cycle after hresetn: D3 reads 0x%08h", ahb_data[1]));
            reg_expect(A_D3, 32'h0000_1357 + i, "first write after hresetn");
        end
        reg_expect(A_STATUS, {16'h0, 8'd2, 8'h0}, "STATUS after fabric resets");
        group_result("first transfer after reset", start_errors, "");

        // Fabric reset in the first cycle of an ERROR
        start_errors = errors;
        fabric_reset_in_error(1'b1, A_ID, "fabric reset in an ERROR to a write of ID");
        fabric_reset_in_error(1'b0, 12'h0F0, "fabric reset in an ERROR to an unmapped read");
        reg_expect(A_D3, 32'h0000_1359, "D3 after fabric resets in ERROR");
        group_result("fabric reset in ERROR", start_errors, "");

        // Length of the handshake against the span of the steps. The fabric
        // side is reset from the edge after each step's.
        start_errors = errors;
        measure_commit(6, "fabric reset steps");
        if (real'(FABRIC_STEP_LAST + 1) * HCLK_PERIOD < (commit_end_max + STEP_MARGIN) * clk_period)
            fail($sformatf("last fabric reset step %0d is inside the handshake (PENDING low at %0.2f core cycles)",
                           FABRIC_STEP_LAST, commit_end_max));
        group_result("commit handshake", start_errors,
                     $sformatf("PENDING low at %0.1f to %0.1f hclk cycles",
                               commit_end_min * clk_period / HCLK_PERIOD, commit_end_max * clk_period / HCLK_PERIOD));

        // Commit handshake phases
        start_errors = errors;
        fabric_reset_in_commit(0, 1'b1);
        for (int step = FABRIC_STEP_FIRST; step <= FABRIC_STEP_LAST; step++)
            fabric_reset_in_commit(step, 1'b0);
        group_result("fabric reset in commit", start_errors,
                     $sformatf("steps %0d to %0d", FABRIC_STEP_FIRST, FABRIC_STEP_LAST));

        // Writes cut by hresetn in their data phase
        start_errors = errors;
        held_writes_cut_by_reset(32'h0, "held register, HWDATA 0 in reset");
        held_writes_cut_by_reset(32'hFFFF_FFFF, "held register, random HWDATA in reset");
        commit_cut_by_reset(32'h0, "CTRL");
        commit_cut_by_reset(32'hFFFF_FFFF, "CTRL");
        group_result("write cut by hresetn", start_errors,
                     $sformatf("%0d held registers twice, COMMIT twice", HELD_COUNT));
    endtask

    // ==================================================================
    // Test: both_resets
    // ==================================================================

    logic random_ahb_on   = 1'b0;
    logic random_ahb_busy = 1'b0;

    initial
        forever begin
            wait (random_ahb_on);
            random_ahb_busy = 1'b1;
            random_ahb_traffic();
            random_ahb_busy = 1'b0;
        end

    task automatic random_ahb_traffic();
        ahb_xfer_t x;
        while (random_ahb_on) begin
            ahb_list.delete();
            for (int i = 0; i < 8; i++) begin
                if ($urandom_range(3) == 0)
                    x = other_xfer(1'($urandom), $urandom_range(3));
                else begin
                    x = xfer(1'($urandom), $urandom_range(3) == 0 ? 12'($urandom) : held_address($urandom_range(27)),
                             $urandom);
                    x.check_resp = 1'b0;
                    if ($urandom_range(15) == 0)
                        x.addr = A_CTRL;
                    if ($urandom_range(15) == 0)
                        x.trans = $urandom_range(1) ? T_IDLE : T_BUSY;
                    if ($urandom_range(15) == 0)
                        x.size = 3'($urandom);
                end
                ahb_list.push_back(x);
            end
            ahb_run();
        end
    endtask

    task automatic random_stream_traffic(int beats);
        logic [63:0] word;
        int          length;
        int          d;
        for (int i = 0; i < 6; i++) begin
            word = {$urandom, $urandom};
            task_q.push_back(word);
        end
        while (beats > 0) begin
            d      = $urandom_range(7);
            length = $urandom_range(3) == 0 ? $urandom_range(300) : (d == 3 ? 64 : 256);
            for (int i = 0; i < length && beats > 0; i++, beats--)
                fill_q.push_back({4'(d), 4'(i == length - 1), $urandom, $urandom, $urandom, $urandom});
        end
    endtask

    task automatic test_both_resets();
        int  start_errors;
        int  quiet;
        real offset;

        load_case("short");
        start_errors = errors;

        // Random stimulus before the resets
        lenient    = 1'b1;
        ready_mode = 1;
        ready_pct  = 60;
        fill_gap   = 20;
        random_stream_traffic(3000);
        random_ahb_on = 1'b1;
        wait_clk($urandom_range(5000, 500));
        random_ahb_on = 1'b0;
        wait (random_ahb_busy == 1'b0);

        // Both resets together, at their minimum lengths
        offset = 0.05 + 0.1 * $urandom_range(9);
        post_core_reset(0.0, offset);
        post_fabric_reset(clk_period * 0.1 * $urandom_range(20));
        wait (core_live == 1'b0);
        flush_streams();
        fill_gap = 0;
        wait_resets_done();
        wait (core_live == 1'b1);
        wait_clk(4);
        lenient    = 1'b0;
        ready_mode = 0;
        quiet = vectors_seen;
        wait_clk(20);
        if (vectors_seen != quiet)
            fail("cost vectors after both resets with no task");
        status_expect(1'b0, 0, "after both resets");
        group_result("random traffic and resets", start_errors, "");

        start_errors = errors;
        wait_not_pending("both resets");
        load_and_commit(0, "both resets commit");
        check_config(0, "configuration after both resets");
        run_checked(0, 2, "both resets");
        status_expect(1'b0, 1, "task after both resets");
        group_result("task after both resets", start_errors, "");
    endtask

    // ==================================================================
    // Test: mixed
    // ==================================================================

    function automatic bit listed(int values [$], int value);
        foreach (values[i])
            if (values[i] == value)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic test_mixed();
        int   start_errors;
        int   chosen [$];
        int   total;
        logic pending;
        logic busy;
        int   tasks;

        load_case("workload");
        start_errors = errors;
        load_and_commit(0, "mixed commit");

        // One task of each stage, then stage 3 tasks
        for (int stage = 0; stage < 3; stage++)
            for (int t = 0; t < task_count; t++)
                if (task_word[t][1:0] == 2'(stage)) begin
                    chosen.push_back(t);
                    break;
                end
        for (int t = task_count - 1; t >= 0 && chosen.size() < 6; t--)
            if (task_word[t][1:0] != 2'd0 && !listed(chosen, t))
                chosen.push_back(t);

        ready_mode = 1;
        ready_pct  = 70;
        fill_gap   = 25;
        task_gap   = 25;
        total = 0;
        foreach (chosen[i]) begin
            queue_run(chosen[i], i % 3);
            total += task_vectors[chosen[i]];
        end

        // Status reads and same-value commits while the streams run
        while (expect_q.size() > 2000) begin
            read_status(pending, busy, tasks);
            if (!pending && $urandom_range(3) == 0)
                reg_write(A_CTRL, 32'h1);
            wait_hclk($urandom_range(200));
        end
        wait_vectors("mixed", 40 * total);
        wait_not_pending("mixed");
        status_expect(1'b0, chosen.size(), "mixed status");
        group_result("mixed traffic", start_errors, $sformatf("%0d tasks, %0d vectors", chosen.size(), vectors_checked));
    endtask

    // ==================================================================
    // Run control
    // ==================================================================

    real   watchdog_ns = 2.0e6;
    int    test_id     = -1;
    logic  test_done   = 1'b0;
    string test_names [12] = '{"workload", "hits", "window", "edges", "order", "backpressure",
                               "ahb", "commit", "core_reset", "fabric_reset", "both_resets", "mixed"};

    // Each test sits in its own process, which keeps the generated code small
    initial begin wait (test_id == 0);  test_workload();     test_done = 1'b1; end
    initial begin wait (test_id == 1);  test_hits();         test_done = 1'b1; end
    initial begin wait (test_id == 2);  test_window();       test_done = 1'b1; end
    initial begin wait (test_id == 3);  test_edges();        test_done = 1'b1; end
    initial begin wait (test_id == 4);  test_order();        test_done = 1'b1; end
    initial begin wait (test_id == 5);  test_backpressure(); test_done = 1'b1; end
    initial begin wait (test_id == 6);  test_ahb();          test_done = 1'b1; end
    initial begin wait (test_id == 7);  test_commit();       test_done = 1'b1; end
    initial begin wait (test_id == 8);  test_core_reset();   test_done = 1'b1; end
    initial begin wait (test_id == 9);  test_fabric_reset(); test_done = 1'b1; end
    initial begin wait (test_id == 10); test_both_resets();  test_done = 1'b1; end
    initial begin wait (test_id == 11); test_mixed();        test_done = 1'b1; end

    initial begin
        forever begin
            #(10000.0);
            if ($realtime > watchdog_ns) begin
                fail($sformatf("watchdog expired at %0.0f ns", $realtime));
                stream_state("watchdog");
                finish_run();
            end
        end
    end

    initial begin
        string test_name;
        int    seed;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        if (test_name == "workload")
            watchdog_ns = 4.0e6;
        $display("test %s", test_name);

        power_on_reset();

        foreach (test_names[i])
            if (test_name == test_names[i])
                test_id = i;
        if (test_id < 0) begin
            fail($sformatf("unknown test %s", test_name));
            finish_run();
        end
        wait (test_done);

        wait_clk(20);
        if (mismatches > 8)
            $display("%0d cost mismatches in all", mismatches);
        finish_run();
    end

endmodule
