// Pair queue of one lane, two slots a word in one SRAM, with an output register that sends one slot a cycle.
module dvf_pair_queue
  import dvf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push,
  input  logic                   slot_valid,
  input  logic                   slot_first,
  input  logic                   slot_eoe,
  input  logic [4:0]             slot_index,
  input  logic [RECORD_BITS-1:0] slot_partner,

  output logic                   q_valid,
  output logic                   q_first,
  output logic                   q_eoe,
  output logic [RECORD_BITS-1:0] q_partner
);

  logic [SLOT_BITS-1:0] slot;

  assign slot = {slot_valid, slot_eoe, slot_first, slot_index, slot_partner};

  // WRITE SIDE
  // Words are written on every second edge. A slot that arrives before a read edge waits
  // in the stage register and becomes the low half of the next word. A word that is not
  // full carries an invalid high slot, so both lanes keep the same slot timing.
  logic                 write_phase;    // the coming edge is a write edge
  logic                 staged;
  logic [SLOT_BITS-1:0] stage;
  logic [7:0]           write_pointer;
  logic [7:0]           read_pointer;
  logic                 writing;
  logic                 reading;
  logic [127:0]         word;
  logic [127:0]         read_word;

  assign writing = write_phase && (staged || push);
  assign reading = !write_phase && write_pointer != read_pointer;
  assign word    = staged ? {slot, stage} : {{SLOT_BITS{1'b0}}, slot};

  dvf_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (writing || reading),
    .we    (writing),
    .addr  (writing ? write_pointer : read_pointer),
    .wdata (word),
    .rdata (read_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase   <= 1'b0;
      staged        <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_phase   <= !write_phase;
      staged        <= !write_phase && push;
      write_pointer <= write_pointer + 8'(writing);
      read_pointer  <= read_pointer + 8'(reading);
    end
  end

  always_ff @(posedge clk) begin
    stage <= slot;
  end

  // OUTPUT REGISTER
  // The low slot of a word read at a read edge leaves at the next edge, the high slot one
  // edge later from the hold register. The macro output changes at the write edge.
  logic                   read_done;
  logic                   hold_valid;
  logic                   hold_first;
  logic                   hold_eoe;
  logic [RECORD_BITS-1:0] hold_partner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done  <= 1'b0;
      hold_valid <= 1'b0;
      q_valid    <= 1'b0;
    end else begin
      read_done  <= reading;
      hold_valid <= read_done && read_word[SLOT_BITS+SLOT_VALID];
      q_valid    <= write_phase ? read_done && read_word[SLOT_VALID] : hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    hold_first   <= read_word[SLOT_BITS+SLOT_FIRST];
    hold_eoe     <= read_word[SLOT_BITS+SLOT_EOE];
    hold_partner <= read_word[SLOT_BITS +: RECORD_BITS];
    q_first      <= write_phase ? read_word[SLOT_FIRST] : hold_first;
    q_eoe        <= write_phase ? read_word[SLOT_EOE] : hold_eoe;
    q_partner    <= write_phase ? read_word[RECORD_BITS-1:0] : hold_partner;
  end

endmodule
