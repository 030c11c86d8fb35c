// ==========================================================================
// coef_fifo.sv  Four-entry coefficient FIFO with Gray pointers
// ==========================================================================

module coef_fifo #(
  parameter int WIDTH = 27
) (
  input  logic             clk_write,
  input  logic             rst_write_clocked_n,
  input  logic             write_clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  output logic             full,

  input  logic             clk_read,
  input  logic             rst_read_n,
  input  logic             rst_read_clocked_n,
  input  logic             read_clear,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  logic [WIDTH-1:0] entries [4];

  logic [2:0] write_count;
  logic [2:0] write_next;
  logic [2:0] write_gray;
  logic [2:0] write_gray_read;

  logic [2:0] read_count;
  logic [2:0] read_next;
  logic [2:0] read_gray;
  logic [2:0] read_gray_write;

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------
  assign write_next = write_count + 3'd1;

  // No asynchronous reset on the write pointer. A reset jump changes several
  // Gray bits at once and could look like a new entry to a reader that has
  // not yet seen the reset. The synchronous clear comes after the reader has
  // been cleared, because clk_read is the faster clock.
  always_ff @(posedge clk_write) begin
    if (write_clear) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (push) begin
      write_count <= write_next;
      write_gray  <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge clk_write) begin
    if (push) begin
      entries[write_count[1:0]] <= push_entry;
    end
  end

  sync_2ff #(
    .WIDTH (3)
  ) u_read_sync (
    .clk   (clk_write),
    .rst_n (rst_write_clocked_n),
    .d     (read_gray),
    .q     (read_gray_write)
  );

  // The read pointer is cleared by either reset while the writer may still
  // sample it, so the flag waits for the writer's own clear.
  assign full = !write_clear && (write_gray == {~read_gray_write[2:1], read_gray_write[0]});

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------
  assign read_next = read_count + 3'd1;

  // The read pointer clears through the reset taken at a clock edge, so
  // that it changes only in step with clk_read.
  always_ff @(posedge clk_read or negedge rst_read_clocked_n) begin
    if (!rst_read_clocked_n) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (read_clear) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (pop) begin
      read_count <= read_next;
      read_gray  <= read_next ^ (read_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (3)
  ) u_write_sync (
    .clk   (clk_read),
    .rst_n (rst_read_n),
    .d     (write_gray),
    .q     (write_gray_read)
  );

  assign empty = (read_gray == write_gray_read);
  assign head  = entries[read_count[1:0]];

endmodule
