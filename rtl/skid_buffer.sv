// East output register with a one-beat skid buffer behind it. A beat pushed while
// the output register is held waits in the skid slot, and the output register takes
// it from there once out_tready pops the current beat. The stall register rises on the
// same edge that fills the slot, so the slot is always empty when a beat is pushed and
// one entry is enough. Every pushed beat is written into the slot, so out_tready
// reaches only the output register's load enable and the held flag, never the slot data.
module skid_buffer #(
  parameter int WIDTH = 345
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             valid_next,
  output logic             held_next
);

  logic [WIDTH-1:0] slot;
  logic             held;
  logic             head_free;
  logic             refill;
  logic             store;

  assign head_free = ~out_valid | pop;
  assign refill = head_free & held;
  assign store = push & ~head_free;
  assign held_next = store | (held & ~refill);
  assign valid_next = ~head_free | held | push;

  // Output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_data <= '0;
    end else if (head_free && (held || push)) begin
      out_data <= held ? slot : push_data;
    end
  end

  // Skid slot
  always_ff @(posedge clk) begin
    if (push) begin
      slot <= push_data;
    end
  end

  // Held flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= 1'b0;
    end else begin
      held <= held_next;
    end
  end

endmodule
