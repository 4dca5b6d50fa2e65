`timescale 1ns/1ps

// AHB-Lite master and response monitor
module felg_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;
  localparam int DEPTH = 16;
  localparam int TIMEOUT_CYCLES = 1000;
  localparam int MAX_PRINTS = 20;

  // transfers of one sequence
  logic [11:0] seq_addr   [DEPTH];
  logic        seq_write  [DEPTH];
  logic [2:0]  seq_size   [DEPTH];
  logic [31:0] seq_wdata  [DEPTH];
  int          seq_expect [DEPTH];
  logic [31:0] seq_rdata  [DEPTH];
  int          seq_resp   [DEPTH];
  int          seq_waits  [DEPTH];

  bit armed = 0;
  bit owned = 0;
  bit in_data_phase = 0;
  int errors = 0;
  int transfers = 0;
  int error_responses = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  function automatic string resp_name(int resp);
    case (resp)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "OKAY or ERROR";
    endcase
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= MAX_PRINTS)
      $display("%t ahb: %s", $realtime, message);
  endtask

  // bus ownership between bench threads
  task automatic acquire();
    while (owned)
      wait (!owned);
    owned = 1;
  endtask

  task automatic release_bus();
    owned = 0;
  endtask

  task automatic place(int index);
    hsel = 1'b1;
    haddr = seq_addr[index];
    htrans = 2'b10;
    hwrite = seq_write[index];
    hsize = seq_size[index];
  endtask

  task automatic complete(int index, logic response, logic [31:0] rdata);
    seq_rdata[index] = rdata;
    seq_resp[index] = response ? ERROR : OKAY;
    if (response) begin
      seq_waits[index]--;
      error_responses++;
    end
    transfers++;
    if (seq_expect[index] != EITHER && seq_expect[index] != seq_resp[index])
      report($sformatf("%s 0x%03h (size %0d) ended %s, expected %s",
                       seq_write[index] ? "write" : "read", seq_addr[index], seq_size[index],
                       resp_name(seq_resp[index]), resp_name(seq_expect[index])));
  endtask

  // One process carries out every sequence, so that callers only post a
  // request. Verilator inlines tasks at each call, and a transfer loop at
  // every call site made the simulator too large to compile.
  int request_count = 0;
  bit request_back_to_back = 0;
  bit request_pending = 0;

  task automatic run(int count, bit back_to_back);
    request_count = count;
    request_back_to_back = back_to_back;
    request_pending = 1;
    wait (!request_pending);
  endtask

  // Runs seq_*[0 .. count-1]. With back_to_back each address phase overlaps the
  // data phase before it. The target's outputs are taken at the falling edge,
  // where they hold the values that the rising edge will see.
  initial begin
    int count;
    int placed;
    int address;
    int data;
    int done;
    int cycles;
    logic ready;
    logic response;
    logic [31:0] rdata;

    forever begin
      wait (request_pending);
      count = request_count;
      for (int i = 0; i < count; i++) begin
        seq_waits[i] = 0;
        seq_resp[i] = -1;
        seq_rdata[i] = '0;
      end

      @(posedge hclk);
      #0.1;
      place(0);
      address = 0;
      placed = 1;
      data = -1;
      done = 0;
      cycles = 0;

      while (done < count) begin
        @(negedge hclk);
        ready = hreadyout;
        response = hresp;
        rdata = hrdata;
        @(posedge hclk);
        #0.1;
        cycles++;

        if (ready === 1'b1) begin
          if (data >= 0) begin
            complete(data, response === 1'b1, rdata);
            done++;
          end
          data = -1;
          if (address >= 0) begin
            data = address;
            hwdata = seq_write[data] ? seq_wdata[data] : 32'h0;
            address = -1;
          end
          if (placed < count && (request_back_to_back || data < 0)) begin
            place(placed);
            address = placed;
            placed++;
          end else begin
            hsel = 1'b0;
            htrans = 2'b00;
          end
        end else if (ready === 1'b0) begin
          if (data >= 0)
            seq_waits[data]++;
        end else begin
          report($sformatf("hreadyout is %b", ready));
        end
        in_data_phase = (data >= 0);

        if (cycles > TIMEOUT_CYCLES) begin
          report($sformatf("transfer to 0x%03h not answered after %0d cycles",
                           seq_addr[data >= 0 ? data : 0], cycles));
          hsel = 1'b0;
          htrans = 2'b00;
          in_data_phase = 0;
          break;
        end
      end
      request_pending = 0;
    end
  end

  task automatic access(input logic [11:0] address, input bit write, input logic [2:0] size,
                        input logic [31:0] wdata, input int expect_resp,
                        output logic [31:0] rdata, output int resp, output int waits);
    acquire();
    seq_addr[0] = address;
    seq_write[0] = write;
    seq_size[0] = size;
    seq_wdata[0] = wdata;
    seq_expect[0] = expect_resp;
    run(1, 0);
    rdata = seq_rdata[0];
    resp = seq_resp[0];
    waits = seq_waits[0];
    release_bus();
  endtask

  // one entry of a sequence
  function automatic void set_entry(int index, logic [11:0] address, bit write,
                                    logic [31:0] wdata, int expect_resp);
    seq_addr[index] = address;
    seq_write[index] = write;
    seq_size[index] = 3'd2;
    seq_wdata[index] = wdata;
    seq_expect[index] = expect_resp;
  endfunction

  // response rules
  bit error_first = 0;
  int reset_cycles = 0;

  always @(posedge hclk) begin
    if (!hresetn)
      reset_cycles <= reset_cycles + 1;
    else
      reset_cycles <= 0;

    if (armed) begin
      if ($isunknown({hreadyout, hresp})) begin
        report($sformatf("hreadyout %b, hresp %b", hreadyout, hresp));
      end else if (hresp && !hreadyout) begin
        if (error_first)
          report("ERROR response longer than two cycles");
        error_first <= 1;
      end else if (hresp) begin
        if (!error_first)
          report("ERROR response of one cycle");
        error_first <= 0;
      end else begin
        if (error_first)
          report("ERROR response cut short");
        if (!hreadyout && !in_data_phase)
          report("wait state with no transfer in its data phase");
        error_first <= 0;
      end

      // Two cycles are allowed for the reset to pass its synchronizer.
      if (!hresetn && reset_cycles >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        report("target in reset does not give OKAY without wait states");
    end
  end

endmodule
