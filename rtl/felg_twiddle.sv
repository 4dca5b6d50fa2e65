// Shared twiddle RAM with a fixed read schedule and bus access in free cycles.
//
// Core cycle c belongs to slot c mod 4, which tw_phase shows. The owner's request is
// registered here, passes the RAM wrapper and returns on tw_rdata TW_LATENCY cycles
// after the request cycle. A bus access from the register file takes a RAM cycle
// whose owner did not request. A write reads the 64-bit word first and writes it back
// with one half replaced, because the macro has no bit mask.
module felg_twiddle #(
  parameter int NUM_SLOTS = 4
) (
  input  logic clk,
  input  logic rst,

  output logic [1:0] tw_phase,
  input  logic [NUM_SLOTS-1:0] tw_req,
  input  logic [NUM_SLOTS-1:0][7:0] tw_addr,
  output logic [63:0] tw_rdata,

  input  logic access_req,
  input  logic access_write,
  input  logic [8:0] access_entry,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata
);

  // Cycle owner
  always_ff @(posedge clk) begin
    if (rst) begin
      tw_phase <= 2'd0;
    end else begin
      tw_phase <= tw_phase + 2'd1;
    end
  end

  // Owner request stage
  logic owner_req;
  logic [7:0] owner_addr;
  logic slot_req_q;
  logic [7:0] slot_addr_q;

  always_comb begin
    owner_req = 1'b0;
    owner_addr = tw_addr[0];
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (tw_phase == 2'(s)) begin
        owner_req = tw_req[s];
        owner_addr = tw_addr[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_req_q <= 1'b0;
    end else begin
      slot_req_q <= owner_req;
    end
  end

  always_ff @(posedge clk) begin
    slot_addr_q <= owner_addr;
  end

  // Bus access
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_WAIT,
    HOST_WRITE
  } host_state_t;

  host_state_t host_state_q;
  logic host_write_q;
  logic [8:0] host_entry_q;
  logic [31:0] host_wdata_q;
  logic [31:0] half_q;
  logic [2:0] host_pipe_q;
  logic host_read_issue;
  logic host_write_issue;

  assign host_read_issue = host_state_q == HOST_READ && !slot_req_q;
  assign host_write_issue = host_state_q == HOST_WRITE && !slot_req_q;

  always_ff @(posedge clk) begin
    if (access_req && host_state_q == HOST_IDLE) begin
      host_write_q <= access_write;
      host_entry_q <= access_entry;
      host_wdata_q <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_state_q <= HOST_IDLE;
      host_pipe_q <= '0;
      access_done <= 1'b0;
    end else begin
      host_pipe_q <= {host_pipe_q[1:0], host_read_issue};
      access_done <= 1'b0;
      case (host_state_q)
        HOST_IDLE: begin
          if (access_req) begin
            host_state_q <= HOST_READ;
          end
        end
        HOST_READ: begin
          if (host_read_issue) begin
            host_state_q <= HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          if (host_pipe_q[2]) begin
            host_state_q <= host_write_q ? HOST_WRITE : HOST_IDLE;
            access_done <= ~host_write_q;
          end
        end
        default: begin
          if (host_write_issue) begin
            host_state_q <= HOST_IDLE;
            access_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // A read keeps the half that was asked for, a write the half that it must preserve
  always_ff @(posedge clk) begin
    if (host_pipe_q[2]) begin
      half_q <= (host_entry_q[0] ^ host_write_q) ? tw_rdata[63:32] : tw_rdata[31:0];
    end
  end

  assign access_rdata = half_q;

  // RAM
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic [1:0] read_pipe_q;

  assign ram_ce = slot_req_q | host_read_issue | host_write_issue;
  assign ram_we = host_write_issue;
  assign ram_addr = slot_req_q ? slot_addr_q : host_entry_q[8:1];
  assign ram_wdata = host_entry_q[0] ? {host_wdata_q, half_q} : {half_q, host_wdata_q};

  felg_twiddle_ram u_ram (
    .clk(clk),
    .rst(rst),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe_q <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[0], ram_ce & ~ram_we};
    end
  end

  // Read data register, next to the macro
  always_ff @(posedge clk) begin
    if (read_pipe_q[1]) begin
      tw_rdata <= ram_rdata;
    end
  end

  // Rules of the schedule
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) tw_req[s] |-> tw_phase == 2'(s));
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) access_req |-> host_state_q == HOST_IDLE);

endmodule
