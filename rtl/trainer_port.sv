// One trainer access to a bank, held until the pipeline grants it
module trainer_port (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       move,
  input  logic       load,
  input  logic       load_write,
  input  logic       load_sweep,
  input  logic [7:0] load_address,
  input  logic       grant,
  output logic       request,
  output logic       takeover,
  output logic       write,
  output logic [7:0] address,
  output logic       granted
);

  logic       sweep;
  logic [3:0] wait_count;
  logic       accepted;

  assign accepted = request & grant;

  // Request state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
      write <= 1'b0;
      sweep <= 1'b0;
      granted <= 1'b0;
    end else begin
      granted <= accepted;
      if (load) begin
        request <= 1'b1;
        write <= load_write;
        sweep <= load_sweep;
      end else if (accepted) begin
        request <= sweep & (address != 8'hff);
      end
    end
  end

  // A sweep writes every word of the bank in turn, starting at word 0
  always_ff @(posedge clk) begin
    if (load) begin
      address <= load_sweep ? 8'd0 : load_address;
    end else if (accepted & sweep) begin
      address <= address + 8'd1;
    end
  end

  // Waiting moving cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_count <= 4'd0;
      takeover <= 1'b0;
    end else if (load | accepted) begin
      wait_count <= 4'd0;
      takeover <= 1'b0;
    end else if (request & move & ~takeover) begin
      wait_count <= wait_count + 4'd1;
      takeover <= wait_count == 4'd15;
    end
  end

endmodule
