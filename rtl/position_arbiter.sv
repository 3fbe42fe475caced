// Bank requests by hash position, with shared reads and the lower position first
module position_arbiter #(
  parameter int REQUESTERS = 4,
  parameter int BANKS = 4,
  parameter int BANK_BITS = 2,
  parameter int ADDRESS_BITS = 8
) (
  input  logic [REQUESTERS-1:0]                   request,
  input  logic [REQUESTERS-1:0][BANK_BITS-1:0]    bank,
  input  logic [REQUESTERS-1:0][ADDRESS_BITS-1:0] address,
  output logic [REQUESTERS-1:0]                   served,
  output logic [BANKS-1:0]                        bank_request,
  output logic [BANKS-1:0][ADDRESS_BITS-1:0]      bank_address
);

  // Served when the lowest requester of the same bank wants the same word
  for (genvar j = 0; j < REQUESTERS; j++) begin : requester
    logic [REQUESTERS-1:0] same_bank;
    logic [REQUESTERS-1:0] same_address;
    logic                  result;

    for (genvar k = 0; k < REQUESTERS; k++) begin : other
      assign same_bank[k] = request[k] && bank[k] == bank[j];
      assign same_address[k] = address[k] == address[j];
    end

    always_comb begin
      result = request[j];
      for (int k = REQUESTERS - 1; k >= 0; k--) begin
        if (k < j && same_bank[k]) begin
          result = request[j] && same_address[k];
        end
      end
    end

    assign served[j] = result;
  end

  // Winning address of each bank
  always_comb begin
    bank_request = '0;
    bank_address = '0;
    for (int j = 0; j < REQUESTERS; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (request[j] && bank[j] == BANK_BITS'(b) && !bank_request[b]) begin
          bank_request[b] = 1'b1;
          bank_address[b] = address[j];
        end
      end
    end
  end

endmodule
