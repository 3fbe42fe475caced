// One bank's access: the lookup against the trainer
module bank_arbiter #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic                    move,
  input  logic                    test_mode,
  input  logic                    lookup_request,
  input  logic [ADDRESS_BITS-1:0] lookup_address,
  input  logic                    trainer_request,
  input  logic                    trainer_force,
  input  logic                    trainer_write,
  input  logic [ADDRESS_BITS-1:0] trainer_address,
  input  logic [DATA_BITS-1:0]    trainer_write_data,
  output logic                    lookup_grant,
  output logic                    trainer_grant,
  output logic                    ram_select,
  output logic                    ram_write,
  output logic [ADDRESS_BITS-1:0] ram_address,
  output logic [DATA_BITS-1:0]    ram_write_data
);

  // The trainer gets spare moving cycles, or any moving cycle once it has waited long enough
  assign trainer_grant = move & trainer_request & (~lookup_request | trainer_force);
  assign lookup_grant = lookup_request & ~(trainer_request & trainer_force);

  // Macro pins
  assign ram_select = lookup_request | trainer_grant;
  assign ram_write = trainer_grant & trainer_write & ~test_mode;
  assign ram_address = trainer_grant ? trainer_address : lookup_address;
  assign ram_write_data = trainer_write_data;

endmodule
