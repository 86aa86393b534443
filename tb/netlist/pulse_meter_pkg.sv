`timescale 1ps / 1ps

// High and low pulse widths of one clock net
package pulse_meter_pkg;

  class pulse_meter;
    string   name;
    realtime min_pulse;
    bit      started = 1'b0;
    bit      level;
    realtime last_edge;
    realtime shortest_high = 1.0e15;
    realtime shortest_low = 1.0e15;
    realtime high_at;
    realtime low_at;
    realtime high_offset;
    realtime low_offset;
    int      pulses = 0;
    int      short_pulses = 0;
    int      unknown = 0;

    // The bench's current clk_lo offset, kept with the shortest pulses
    realtime offset = 0.0;

    // Pulses up to one and a half wide periods count as wide, up to one and a half cruise periods as cruise
    realtime wide_limit;
    realtime cruise_limit;
    int      wide_pulses = 0;
    int      cruise_pulses = 0;

    // Longer lows are the dead time between the two legs at a switch or a core reset
    realtime shortest_gap = 1.0e15;
    realtime gap_at;
    realtime gap_offset;
    int      gaps = 0;

    function new(string name, realtime min_pulse, realtime wide_period);
      this.name = name;
      this.min_pulse = min_pulse;
      this.wide_limit = 0.75 * wide_period;
      this.cruise_limit = 1.5 * wide_period;
    endfunction

    // An unknown value restarts the measurement, so the pulse around it is not judged
    function void edge_seen(logic value, realtime now);
      realtime width;
      if ($isunknown(value)) begin
        unknown++;
        started = 1'b0;
        return;
      end
      if (started && value != level) begin
        width = now - last_edge;
        pulses++;
        if (level && width < shortest_high) begin
          shortest_high = width;
          high_at = last_edge;
          high_offset = offset;
        end
        if (!level && width < shortest_low) begin
          shortest_low = width;
          low_at = last_edge;
          low_offset = offset;
        end
        if (width < min_pulse) begin
          short_pulses++;
          if (short_pulses <= 5) begin
            $display("%0t %s %s pulse of %0.3f ns, clk_lo offset %0.2f ns", now, name, level ? "high" : "low",
                     width / 1000.0, offset / 1000.0);
          end
        end
        if (width < wide_limit) begin
          wide_pulses++;
        end else if (width < cruise_limit) begin
          cruise_pulses++;
        end else if (!level) begin
          gaps++;
          if (width < shortest_gap) begin
            shortest_gap = width;
            gap_at = last_edge;
            gap_offset = offset;
          end
        end
      end
      started = 1'b1;
      level = value;
      last_edge = now;
    endfunction

    function realtime shortest();
      return shortest_high < shortest_low ? shortest_high : shortest_low;
    endfunction

    function string summary();
      return $sformatf({"%s: shortest high %0.3f ns at %0.1f ns (offset %0.2f ns), ",
                        "shortest low %0.3f ns at %0.1f ns (offset %0.2f ns), %0d pulses"},
                       name, shortest_high / 1000.0, high_at / 1000.0, high_offset / 1000.0,
                       shortest_low / 1000.0, low_at / 1000.0, low_offset / 1000.0, pulses);
    endfunction

    function string gap_summary();
      return $sformatf("%s: %0d dead times between the legs, shortest %0.3f ns at %0.1f ns (offset %0.2f ns)",
                       name, gaps, shortest_gap / 1000.0, gap_at / 1000.0, gap_offset / 1000.0);
    endfunction

    // Faults found, each reported
    function int faults(int least_wide, int least_cruise);
      int count;
      count = 0;
      if (short_pulses > 0) begin
        $error("%s: %0d pulses below %0.3f ns", name, short_pulses, min_pulse / 1000.0);
        count++;
      end
      if (unknown > 0) begin
        $error("%s: unknown %0d times while measured", name, unknown);
        count++;
      end
      if (wide_pulses < least_wide || cruise_pulses < least_cruise) begin
        $error("%s: %0d wide and %0d cruise pulses, so a mode did not run", name, wide_pulses, cruise_pulses);
        count++;
      end
      return count;
    endfunction
  endclass

endpackage
