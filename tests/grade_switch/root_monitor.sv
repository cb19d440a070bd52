// ============================================================================
// root_monitor.sv : phase widths at one clock root pin
// ============================================================================

`timescale 1ps/1fs

module root_monitor #(
    parameter string NAME = "root"
) (
    input logic clock,
    input logic armed
);

    real     limit_ps       = 500.0;
    realtime last_edge      = 0.0;
    bit      seen_edge      = 0;
    realtime shortest_high  = 1.0e12;
    realtime shortest_low   = 1.0e12;
    realtime shortest_at    = 0.0;
    int      high_phases    = 0;
    int      low_phases     = 0;
    int      short_phases   = 0;
    int      unknown_values = 0;

    // A phase counts from the edge that starts it to the edge that ends it,
    // so a stopped clock makes one long phase and never a short one.
    always @(clock) begin
        realtime width;

        if (armed) begin
            if (clock !== 1'b0 && clock !== 1'b1) begin
                unknown_values++;
                if (unknown_values <= 5)
                    $display("ERROR %s unknown at %0.1f ps", NAME, $realtime);
                seen_edge = 0;
            end else begin
                width = $realtime - last_edge;
                if (seen_edge) begin
                    if (clock == 1'b0) begin
                        high_phases++;
                        if (width < shortest_high) shortest_high = width;
                    end else begin
                        low_phases++;
                        if (width < shortest_low) shortest_low = width;
                    end
                    if (width < limit_ps) begin
                        short_phases++;
                        if (short_phases <= 5)
                            $display("ERROR %s %s phase of %0.1f ps ending at %0.1f ps", NAME,
                                     clock ? "low" : "high", width, $realtime);
                    end
                end
                seen_edge = 1;
            end
        end else begin
            seen_edge = 0;
        end
        last_edge = $realtime;
    end

    function automatic int errors();
        return short_phases + unknown_values;
    endfunction

    function automatic string summary();
        return $sformatf("%-12s high phases %7d  low phases %7d  shortest high %8.1f ps  shortest low %8.1f ps  under %0.0f ps %0d  unknown %0d",
                         NAME, high_phases, low_phases, shortest_high, shortest_low, limit_ps,
                         short_phases, unknown_values);
    endfunction

endmodule
