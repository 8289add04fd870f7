// =============================================================
// clock_monitor.sv  Pulse recorder with runt and glitch checks
// =============================================================

`timescale 1ns / 1ps

module clock_monitor #(
    parameter string   NAME      = "clock",
    parameter realtime MIN_WIDTH = 0.0
) (
    input wire clock,
    input bit  armed
);

    realtime rise_time[$];
    realtime fall_time[$];
    int      faults = 0;

    realtime last_rise = -1.0;
    realtime last_fall = -1.0;
    logic    last_level = 1'b0;

    // A zero-width glitch can be over by the time this block runs, so a
    // wake-up that finds the old level is a glitch too.
    always @(clock) begin
        if (!armed) begin
            last_level = clock;
            last_rise  = -1.0;
            last_fall  = -1.0;
        end else if (clock !== 1'b0 && clock !== 1'b1) begin
            faults++;
            $display("- %s: unknown at %0.3f ns", NAME, $realtime);
            last_level = clock;
        end else if (clock === last_level) begin
            faults++;
            $display("- %s: zero-width glitch at %0.3f ns", NAME, $realtime);
        end else if (clock) begin
            if (last_fall >= 0.0 && $realtime - last_fall < MIN_WIDTH) begin
                faults++;
                $display("- %s: low glitch of %0.3f ns at %0.3f ns", NAME, $realtime - last_fall, $realtime);
            end
            rise_time.push_back($realtime);
            fall_time.push_back(-1.0);
            last_rise  = $realtime;
            last_level = 1'b1;
        end else begin
            if (last_rise >= 0.0) begin
                if ($realtime - last_rise < MIN_WIDTH) begin
                    faults++;
                    $display("- %s: runt of %0.3f ns at %0.3f ns", NAME, $realtime - last_rise, last_rise);
                end
                fall_time[fall_time.size() - 1] = $realtime;
            end
            last_fall  = $realtime;
            last_level = 1'b0;
        end
    end

    // pulses whose rise falls in [from, to)
    task automatic pulses_between(input realtime from, input realtime to, output int count,
                                  output realtime rises[$], output realtime falls[$]);
        rises = {};
        falls = {};
        for (int i = 0; i < rise_time.size(); i++) begin
            if (rise_time[i] >= from && rise_time[i] < to) begin
                rises.push_back(rise_time[i]);
                falls.push_back(fall_time[i]);
            end
        end
        count = rises.size();
    endtask

endmodule
