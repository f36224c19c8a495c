// Widths, class codes and decoded instruction fields shared by the window units.
package sphene_sch_pkg;

  // WIDTHS
  localparam int InstrWidth = 138;
  localparam int FieldWidth = 41;  // instruction bits the scheduler reads
  localparam int WarpWidth = 4;
  localparam int TagWidth = 6;
  localparam int RowWidth = 5;
  localparam int RegisterWidth = 8;
  localparam int LatencyWidth = 3;
  localparam int SourceCount = 3;
  localparam int ClassCount = 4;
  localparam int BankCount = 4;
  localparam int SliceWidth = 46;
  localparam int SliceCount = 3;

  // CLASS CODES
  localparam int ClassFma = 0;
  localparam int ClassInt = 1;
  localparam int ClassSfu = 2;
  localparam int ClassMem = 3;

  // FIELD POSITIONS
  localparam int ClassLsb = 0;
  localparam int LatencyLsb = 2;
  localparam int DestValidBit = 5;
  localparam int DestLsb = 6;
  localparam int SourceValidBit = 14;
  localparam int SourceLsb = 15;
  localparam int SourceStride = 9;

  // STORED ENTRY FIELDS
  typedef struct packed {
    logic [WarpWidth-1:0]                      warp;
    logic [ClassCount-1:0]                     class_onehot;
    logic                                      tag_waiter;
    logic                                      clear_at_grant;  // latency 0 or 1, no tag
    logic                                      dest_valid;
    logic [RegisterWidth-1:0]                  dest;
    logic [SourceCount-1:0]                    source_valid;
    logic [SourceCount-1:0][RegisterWidth-1:0] source;
    logic [BankCount-1:0]                      bank_one;    // at least one read in the bank
    logic [BankCount-1:0]                      bank_two;    // at least two reads in the bank
    logic                                      bank_three;  // three reads in one bank
  } entry_fields_t;

  function automatic entry_fields_t decode_fields(input logic [FieldWidth-1:0] bits,
                                                  input logic [WarpWidth-1:0] warp);
    entry_fields_t fields;
    logic [BankCount-1:0][1:0] reads;

    fields.warp = warp;
    fields.class_onehot = ClassCount'(1) << bits[ClassLsb+:2];
    fields.dest_valid = bits[DestValidBit];
    fields.dest = bits[DestLsb+:RegisterWidth];
    for (int source = 0; source < SourceCount; source++) begin
      fields.source_valid[source] = bits[SourceValidBit+SourceStride*source];
      fields.source[source] = bits[SourceLsb+SourceStride*source+:RegisterWidth];
    end

    // Memory and SFU share the upper class bit, and latency 0 or 1 has its upper bits clear.
    fields.tag_waiter = bits[ClassLsb+1] && fields.dest_valid;
    fields.clear_at_grant = !fields.tag_waiter && bits[LatencyLsb+1+:2] == 2'b00;

    // BANK READ COUNTS
    fields.bank_three = 1'b0;
    for (int bank = 0; bank < BankCount; bank++) begin
      reads[bank] = 2'd0;
      for (int source = 0; source < SourceCount; source++) begin
        if (fields.source_valid[source] && fields.source[source][1:0] == 2'(bank)) begin
          reads[bank] = reads[bank] + 2'd1;
        end
      end
      fields.bank_one[bank] = reads[bank] != 2'd0;
      fields.bank_two[bank] = reads[bank][1];
      fields.bank_three = fields.bank_three || reads[bank] == 2'd3;
    end
    return fields;
  endfunction

  // Producer rule between two instructions. It is symmetric, so either may be the older.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic depends(input entry_fields_t first, input entry_fields_t second);
  // verilator lint_on UNUSEDSIGNAL
    logic first_writes_read;
    logic second_writes_read;
    logic same_dest;
    logic memory_order;

    first_writes_read = 1'b0;
    second_writes_read = 1'b0;
    for (int source = 0; source < SourceCount; source++) begin
      first_writes_read |= second.source_valid[source] && second.source[source] == first.dest;
      second_writes_read |= first.source_valid[source] && first.source[source] == second.dest;
    end
    first_writes_read &= first.dest_valid;
    second_writes_read &= second.dest_valid;
    same_dest = first.dest_valid && second.dest_valid && first.dest == second.dest;
    memory_order = first.class_onehot[ClassMem] && second.class_onehot[ClassMem]
        && !(first.dest_valid && second.dest_valid);
    return first.warp == second.warp
        && (first_writes_read || second_writes_read || same_dest || memory_order);
  endfunction

endpackage
