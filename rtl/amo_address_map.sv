// Open-page address map

module amo_address_map (
    input  logic [24:0] sector,
    output logic [4:0]  column,
    output logic        channel,
    output logic [3:0]  bank,
    output logic [14:0] row
);

    assign column = sector[4:0];
    assign channel = sector[5];
    assign bank = sector[9:6];
    assign row = sector[24:10];

endmodule
