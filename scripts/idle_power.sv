// Activity of the engine testbench's workload run for the idle power check,
// in two steps: the bench runs on the RTL and its port inputs and outputs are
// recorded, then the same inputs are replayed into the routed netlists and
// one window is dumped. Verilator 5.046 cannot trace a netlist under the
// bench itself (an internal error in V3Localize on the bench's clock tasks).
`timescale 1ns / 1ps

module tgc_power_record;

    tgc_engine_tb bench ();

    integer file = 0;
    integer outputs = 0;
    string  name;

    initial begin
        if ($value$plusargs("record_file=%s", name)) begin
            file = $fopen(name, "w");
            outputs = $fopen({name, ".outputs"}, "w");
        end
    end

    // outputs, for the replay to be compared with
    always @(negedge bench.core_clk) begin
        if (outputs != 0)
            $fwrite(outputs, "%0.3f %h %b %h %b %b\n", $realtime, bench.sum_out_data, bench.sum_out_valid,
                    bench.ring_out_data, bench.ring_out_valid, bench.ring_out_start);
    end

    always @(bench.core_clk or bench.core_rst_n or bench.sample_in_data or bench.sample_in_valid
             or bench.sample_in_line_start or bench.ring_clk or bench.ring_rst_n or bench.ring_in_data
             or bench.ring_in_valid or bench.ring_in_start or bench.ring_station_id or bench.scan_enable
             or bench.scan_mode or bench.scan_in) begin
        if (file != 0)
            $fwrite(file, "%0.3f %b %b %h %b %b %b %b %h %b %b %h %b %b %h\n", $realtime,
                    bench.core_clk, bench.core_rst_n, bench.sample_in_data, bench.sample_in_valid,
                    bench.sample_in_line_start, bench.ring_clk, bench.ring_rst_n, bench.ring_in_data,
                    bench.ring_in_valid, bench.ring_in_start, bench.ring_station_id, bench.scan_enable,
                    bench.scan_mode, bench.scan_in);
    end

endmodule

module tgc_power_replay;

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic [191:0] sample_in_data = '0;
    logic         sample_in_valid = 1'b0;
    logic         sample_in_line_start = 1'b0;
    logic [63:0]  sum_out_data;
    logic         sum_out_valid;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic [15:0]  ring_in_data = '0;
    logic         ring_in_valid = 1'b0;
    logic         ring_in_start = 1'b0;
    logic [15:0]  ring_out_data;
    logic         ring_out_valid;
    logic         ring_out_start;
    logic [2:0]   ring_station_id = '0;
    logic         scan_enable = 1'b0;
    logic         scan_mode = 1'b0;
    logic [4:0]   scan_in = '0;
    logic [4:0]   scan_out;

    tgc_engine dut (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .sample_in_data       (sample_in_data),
        .sample_in_valid      (sample_in_valid),
        .sample_in_line_start (sample_in_line_start),
        .sum_out_data         (sum_out_data),
        .sum_out_valid        (sum_out_valid),
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_rst_n),
        .ring_in_data         (ring_in_data),
        .ring_in_valid        (ring_in_valid),
        .ring_in_start        (ring_in_start),
        .ring_out_data        (ring_out_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_start       (ring_out_start),
        .ring_station_id      (ring_station_id),
        .scan_enable          (scan_enable),
        .scan_mode            (scan_mode),
        .scan_in              (scan_in),
        .scan_out             (scan_out)
    );

    // The dump starts at +dump_from_ns and the run stops at +dump_to_ns, so
    // the VCD spans exactly the window. The marker toggles at both ends to
    // put the window's end time into the file. Outputs are written from the
    // start, to be compared with the RTL's in every cycle.
    real    dump_from_ns;
    real    dump_to_ns;
    real    change_ns;
    string  dump_file;
    string  record_file;
    integer file;
    integer fields;
    integer changes = 0;
    integer outputs = 0;
    logic   window_marker = 1'b0;

    struct packed {
        logic         core_clk;
        logic         core_rst_n;
        logic [191:0] sample_in_data;
        logic         sample_in_valid;
        logic         sample_in_line_start;
        logic         ring_clk;
        logic         ring_rst_n;
        logic [15:0]  ring_in_data;
        logic         ring_in_valid;
        logic         ring_in_start;
        logic [2:0]   ring_station_id;
        logic         scan_enable;
        logic         scan_mode;
        logic [4:0]   scan_in;
    } next_inputs;

    initial begin
        if (!$value$plusargs("record_file=%s", record_file) || !$value$plusargs("dump_file=%s", dump_file)
            || !$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
            $display("POWER FAIL: +record_file, +dump_file, +dump_from_ns and +dump_to_ns are needed");
            $finish;
        end
        file = $fopen(record_file, "r");
        if (file == 0) begin
            $display("POWER FAIL: cannot read %s", record_file);
            $finish;
        end
        $dumpfile(dump_file);
        outputs = $fopen({dump_file, ".outputs"}, "w");
        fork
            begin
                #(dump_from_ns);
                $dumpvars(0, tgc_power_replay);
                window_marker = 1'b1;
                #(dump_to_ns - dump_from_ns);
                window_marker = 1'b0;
                #0.001;
                $display("POWER window %0.1f to %0.1f ns dumped to %s after %0d input changes",
                         dump_from_ns, dump_to_ns, dump_file, changes);
                $finish;
            end
            forever begin
                fields = $fscanf(file, "%f %b %b %h %b %b %b %b %h %b %b %h %b %b %h\n", change_ns,
                                 next_inputs.core_clk, next_inputs.core_rst_n, next_inputs.sample_in_data,
                                 next_inputs.sample_in_valid, next_inputs.sample_in_line_start,
                                 next_inputs.ring_clk, next_inputs.ring_rst_n, next_inputs.ring_in_data,
                                 next_inputs.ring_in_valid, next_inputs.ring_in_start, next_inputs.ring_station_id,
                                 next_inputs.scan_enable, next_inputs.scan_mode, next_inputs.scan_in);
                if (fields != 15) begin
                    $display("POWER FAIL: the record ended at %0.1f ns, before the window", $realtime);
                    $finish;
                end
                if (change_ns > $realtime)
                    #(change_ns - $realtime);
                changes = changes + 1;
                core_clk = next_inputs.core_clk;
                core_rst_n = next_inputs.core_rst_n;
                sample_in_data = next_inputs.sample_in_data;
                sample_in_valid = next_inputs.sample_in_valid;
                sample_in_line_start = next_inputs.sample_in_line_start;
                ring_clk = next_inputs.ring_clk;
                ring_rst_n = next_inputs.ring_rst_n;
                ring_in_data = next_inputs.ring_in_data;
                ring_in_valid = next_inputs.ring_in_valid;
                ring_in_start = next_inputs.ring_in_start;
                ring_station_id = next_inputs.ring_station_id;
                scan_enable = next_inputs.scan_enable;
                scan_mode = next_inputs.scan_mode;
                scan_in = next_inputs.scan_in;
            end
        join
    end

    always @(negedge core_clk) begin
        if (outputs != 0)
            $fwrite(outputs, "%0.3f %h %b %h %b %b\n", $realtime, sum_out_data, sum_out_valid,
                    ring_out_data, ring_out_valid, ring_out_start);
    end

endmodule
