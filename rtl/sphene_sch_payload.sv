// Payload macros, their falling-edge input registers and the bank select of each issue lane.
module sphene_sch_payload
  import sphene_sch_pkg::*;
(
    input  logic                       clk,
    input  logic [1:0]                 lane_valid,
    input  logic [1:0][TagWidth-1:0]   lane_entry,
    input  logic [1:0][InstrWidth-1:0] lane_instr,
    input  logic [1:0]                 grant_valid,
    input  logic [1:0][TagWidth-1:0]   grant_entry,
    input  logic [1:0]                 read_parity,  // bank of the read made at the last edge
    output logic [1:0][InstrWidth-1:0] read_instr
);

  // Index [bank] for the write side and [copy][bank] for the read side, where the
  // bank is the entry parity and copy n serves issue lane n.
  logic [1:0]                     write_enable_next;
  logic [1:0][RowWidth-1:0]       write_row_next;
  logic [1:0][InstrWidth-1:0]     write_data_next;
  logic [1:0]                     write_enable;
  logic [1:0][RowWidth-1:0]       write_row;
  logic [1:0][InstrWidth-1:0]     write_data;
  logic [1:0][1:0]                read_enable;
  logic [1:0][RowWidth-1:0]       read_row;
  logic [1:0][1:0][InstrWidth-1:0] read_data;

  // WRITE SELECT
  // A pair always has one entry of each parity, so each bank takes at most one write.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (lane_valid[0] && lane_entry[0][0] == 1'(bank)) begin
        write_enable_next[bank] = 1'b1;
        write_row_next[bank] = lane_entry[0][TagWidth-1:1];
        write_data_next[bank] = lane_instr[0];
      end else begin
        write_enable_next[bank] = lane_valid[1] && lane_entry[1][0] == 1'(bank);
        write_row_next[bank] = lane_entry[1][TagWidth-1:1];
        write_data_next[bank] = lane_instr[1];
      end
    end
  end

  // FALLING-EDGE INPUT REGISTERS
  // Every macro input is launched half a cycle before the macro samples it, which
  // meets the macro hold time without delay cells.
  always_ff @(negedge clk) begin
    write_enable <= write_enable_next;
    write_row <= write_row_next;
    write_data <= write_data_next;
  end

  always_ff @(negedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      read_enable[copy][0] <= grant_valid[copy] && !grant_entry[copy][0];
      read_enable[copy][1] <= grant_valid[copy] && grant_entry[copy][0];
      read_row[copy] <= grant_entry[copy][TagWidth-1:1];
    end
  end

  // MACROS
  for (genvar slice = 0; slice < SliceCount; slice++) begin : g_slice
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        sphene_sch_payload_ram u_ram (
            .clk         (clk),
            .write_enable(write_enable[bank]),
            .write_row   (write_row[bank]),
            .write_data  (write_data[bank][slice*SliceWidth+:SliceWidth]),
            .read_enable (read_enable[copy][bank]),
            .read_row    (read_row[copy]),
            .read_data   (read_data[copy][bank][slice*SliceWidth+:SliceWidth])
        );
      end
    end
  end

  // BANK SELECT
  assign read_instr[0] = read_parity[0] ? read_data[0][1] : read_data[0][0];
  assign read_instr[1] = read_parity[1] ? read_data[1][1] : read_data[1][0];

endmodule
