`timescale 1ns/1ps

module dm_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] data,
  input  logic        valid,
  output logic        ready
);

  typedef enum int {READY_ALWAYS, READY_LOW, READY_TOGGLE, READY_RANDOM} ready_mode_t;

  ready_mode_t  mode = READY_ALWAYS;
  logic [63:0]  records[$];
  int           errors = 0;
  int           low_cycles_with_valid = 0;   // cycles where a record waited on ready
  logic [31:0]  lfsr = 32'h1234_5679;

  logic         held_valid = 1'b0;
  logic [63:0]  held_data;

  initial ready = 1'b1;

  // READY PATTERN
  // dm_ready changes on the falling edge, clear of the block's sampling.
  always @(negedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    case (mode)
      READY_ALWAYS: ready <= 1'b1;
      READY_LOW:    ready <= 1'b0;
      READY_TOGGLE: ready <= !ready;
      default:      ready <= lfsr[7];
    endcase
  end

  // TRANSFERS AND STABILITY
  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end
    else begin
      if ($isunknown(valid)) begin
        $display("ERROR %0.1f ns: dm: dm_valid unknown", $realtime);
        errors++;
      end
      if (held_valid && !valid) begin
        $display("ERROR %0.1f ns: dm: dm_valid dropped while dm_ready was low", $realtime);
        errors++;
      end
      if (held_valid && valid && data !== held_data) begin
        $display("ERROR %0.1f ns: dm: dm_data changed while dm_ready was low (0x%016h -> 0x%016h)", $realtime, held_data, data);
        errors++;
      end
      if (valid && ready) begin
        if ($isunknown(data)) begin
          $display("ERROR %0.1f ns: dm: unknown bits in a record", $realtime);
          errors++;
        end
        records.push_back(data);
      end
      if (valid && !ready) low_cycles_with_valid++;
      held_valid <= valid && !ready;
      held_data <= data;
    end
  end

  task automatic set_mode(input int m);
    mode = ready_mode_t'(m);
  endtask

endmodule
