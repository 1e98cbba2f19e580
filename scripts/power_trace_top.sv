`timescale 1ns/1ps

module power_trace_top;

    sic_tb bench ();

    // ACTIVITY
    // With +trace_file and +trace_to_ns the run records SAIF from time zero and stops at
    // that time. The window between two such dumps gives a run's activity, so the bench
    // itself writes no file.
    string trace_file;
    real   trace_to_ns;

    initial begin
        if ($value$plusargs("trace_file=%s", trace_file) && $value$plusargs("trace_to_ns=%f", trace_to_ns)) begin
            $dumpfile(trace_file);
            $dumpvars(0, bench.dut);
            #(trace_to_ns);
            $finish;
        end
    end

endmodule
