// AHB-Lite master for single transfers

`timescale 1ns/1ps

module corr_ahb_master (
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
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import corr_bench_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic        write;
    logic [2:0]  size;
  } transfer_t;

  transfer_t queue [$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit        address_busy = 1'b0;
  bit        data_busy = 1'b0;
  int        issued = 0;
  int        completed = 0;
  logic [31:0] read_data [$];
  logic        next_sel = 1'b0;
  logic [11:0] next_address = '0;
  logic        next_write = 1'b0;
  logic [2:0]  next_size = 3'd2;
  logic [31:0] next_data = '0;
  int        wait_states = 0;
  int        transfers = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  // Run the address and data phases, starting a queued transfer at the next edge
  always @(posedge hclk) begin
    if (hresetn && hresp !== 1'b0)
      fail($sformatf("ahb_hresp is %b", hresp));

    if (hready === 1'b1) begin
      if (data_busy) begin
        if (!data_phase.write)
          read_data.push_back(hrdata);
        data_busy = 1'b0;
        completed++;
        transfers++;
      end
      if (address_busy) begin
        data_phase = address_phase;
        data_busy = 1'b1;
        address_busy = 1'b0;
        next_data = address_phase.data;
      end
      if (queue.size() > 0) begin
        address_phase = queue.pop_front();
        address_busy = 1'b1;
        next_sel = 1'b1;
        next_address = address_phase.address;
        next_write = address_phase.write;
        next_size = address_phase.size;
      end else begin
        next_sel = 1'b0;
        next_write = 1'b0;
      end
    end else if (hresetn && (data_busy || address_busy)) begin
      wait_states++;
    end
  end

  // Drive the bus half a cycle ahead of the edge that samples it
  always @(negedge hclk) begin
    hsel = next_sel;
    haddr = next_address;
    htrans = next_sel ? NONSEQ : IDLE;
    hwrite = next_write;
    hsize = next_size;
    hwdata = next_data;
  end

  task automatic enqueue(input logic [11:0] address, input logic [31:0] data, input logic write,
                         input logic [2:0] size);
    transfer_t transfer;
    transfer.address = address;
    transfer.data = data;
    transfer.write = write;
    transfer.size = size;
    queue.push_back(transfer);
    issued++;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [2:0] size = 3'd2);
    enqueue(address, data, 1'b1, size);
    wait (completed == issued);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      input logic [2:0] size = 3'd2);
    enqueue(address, 32'd0, 1'b0, size);
    wait (completed == issued);
    data = read_data.pop_back();
    read_data.delete();
  endtask

  // Wait for every queued transfer and return its reads in order
  task automatic wait_reads(output logic [31:0] results [$]);
    wait (completed == issued);
    results = read_data;
    read_data.delete();
  endtask

  // Wait for every queued transfer and return the last read
  task automatic wait_done(output logic [31:0] result);
    wait (completed == issued);
    result = read_data.pop_back();
    read_data.delete();
  endtask

endmodule
