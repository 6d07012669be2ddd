// Merger read source

module vs_merger_driver
  import vs_tb_pkg::*;
(
  input  logic clk,
  output logic read
);

  read_mode_t mode        = READ_ALWAYS;
  read_mode_t mixed_mode  = READ_ALWAYS;
  int         percent     = 75;
  int         run_left    = 0;
  bit         burst_on    = 0;
  bit         phase       = 0;
  longint unsigned own_random = 64'h1;

  initial
    read = 0;

  function automatic void seed(int unsigned run_seed, int unsigned stream);
    own_random = seeded_state(run_seed, stream);
  endfunction

  function automatic void set_mode(read_mode_t new_mode);
    mode     = new_mode;
    run_left = 0;
  endfunction

  function automatic bit next_read(read_mode_t pattern);
    case (pattern)
      READ_NEVER:     return 0;
      READ_ALWAYS:    return 1;
      READ_ALTERNATE: return phase;
      READ_RANDOM:    return range_from(own_random, 0, 99) < percent;
      default: begin
        // Alternate runs of reads and pauses of up to 40 cycles
        if (run_left == 0) begin
          burst_on = !burst_on;
          run_left = range_from(own_random, 1, 40);
        end
        run_left--;
        return burst_on;
      end
    endcase
  endfunction

  // Change the pattern every few hundred cycles in mixed mode
  always @(posedge clk) begin
    phase <= !phase;
    if (mode == READ_MIXED) begin
      if (range_from(own_random, 0, 99) == 0)
        mixed_mode <= read_mode_t'(range_from(own_random, int'(READ_ALWAYS), int'(READ_BURSTS)));
      read <= next_read(mixed_mode);
    end
    else
      read <= next_read(mode);
  end

endmodule
