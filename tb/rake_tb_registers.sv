// Four-phase register port master on clk_reg
module rake_tb_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  int          cycle,
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import rake_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 4000;

  bit          busy = 0;
  realtime     ack_rise_time = 0;
  realtime     request_time = 0;
  int          accesses = 0;
  int          abandoned = 0;
  int          hold_cycles = 0;

  // Case accesses
  int          access_cycle[$];
  bit          access_write[$];
  logic [9:0]  access_addr[$];
  logic [31:0] access_data[$];
  int          next_access = 0;
  int          last_cycle = 0;
  bit          playing = 0;
  bit          player_busy = 0;

  task automatic load(string folder);
    int          file;
    string       line;
    int          when;
    int          op;
    logic [9:0]  address;
    logic [31:0] data;

    access_cycle.delete();
    access_write.delete();
    access_addr.delete();
    access_data.delete();
    file = $fopen({folder, "/registers.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s/registers.hex", folder));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h %h %h %h", when, op, address, data) == 4) begin
        access_cycle.push_back(when);
        access_write.push_back(op != 0);
        access_addr.push_back(address);
        access_data.push_back(data);
      end
    end
    $fclose(file);
  endtask

  task automatic lock();
    while (busy)
      @(negedge clk);
    busy = 1;
  endtask

  task automatic unlock();
    busy = 0;
  endtask

  // One access; completed is 0 when rst_reg_n abandons it
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit completed);
    int waited = 0;

    completed = 0;
    rdata     = 'x;
    @(negedge clk);
    while (!rst_n)
      @(negedge clk);
    reg_write    = write;
    reg_addr     = address;
    reg_wdata    = write ? wdata : 32'($urandom);
    reg_req      = 1'b1;
    request_time = $realtime;
    accesses++;

    // Request phase
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        reg_req = 1'b0;
        abandoned++;
        return;
      end
      if (reg_ack)
        break;
      if (++waited == TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack for the %s of address %h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;

    // A slow master keeps reg_req high for a while after reg_ack
    for (int n = 0; n < hold_cycles; n++) begin
      @(negedge clk);
      if (!rst_n)
        break;
      if (!reg_ack || !write && reg_rdata !== rdata)
        fail($sformatf("reg_ack %b, reg_rdata %h, %0d cycles after the acknowledge of %h while reg_req is held",
                       reg_ack, reg_rdata, n + 1, address));
    end
    reg_req = 1'b0;

    // Acknowledge phase
    waited = 0;
    forever begin
      @(negedge clk);
      if (!rst_n || !reg_ack)
        break;
      if (++waited == TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack stays high after the access to %h", address));
        return;
      end
    end
    reg_write = 1'($urandom_range(1));
    reg_addr  = 10'($urandom);
    completed = 1;
  endtask

  // Accesses of the bench that the master repeats after a register-port reset
  task automatic write(logic [9:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          completed;

    lock();
    do
      access(1, address, data, rdata, completed);
    while (!completed);
    unlock();
  endtask

  task automatic read(logic [9:0] address, output logic [31:0] data);
    bit completed;

    lock();
    do
      access(0, address, 0, data, completed);
    while (!completed);
    unlock();
  endtask

  // Pins in rst_reg_n, where the master holds nothing and may drive another access
  task automatic drive_in_reset(bit write, logic [9:0] address, logic [31:0] wdata);
    reg_req   = 1'b0;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
  endtask

  task automatic check(logic [9:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;

    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic play(int end_cycle);
    next_access = 0;
    last_cycle  = end_cycle;
    playing     = 1;
  endtask

  task automatic stop();
    playing = 0;
    while (player_busy)
      @(negedge clk);
  endtask

  function automatic bit done();
    return !playing || next_access >= access_cycle.size() || access_cycle[next_access] >= last_cycle;
  endfunction

  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // Case player
  initial begin
    forever begin
      @(negedge clk);
      if (playing && !done() && access_cycle[next_access] <= cycle) begin
        automatic int index = next_access;
        player_busy = 1;
        if (access_write[index]) begin
          write(access_addr[index], access_data[index]);
        end else begin
          automatic logic [31:0] data;
          read(access_addr[index], data);
          if (data !== access_data[index])
            fail($sformatf("register %h reads %h, expected %h (access %0d of the case)",
                           access_addr[index], data, access_data[index], index));
        end
        next_access++;
        player_busy = 0;
      end
    end
  end

  // Handshake rules: no acknowledge without a request or in reset, none dropped early or
  // late, and read data that changes only when a read is acknowledged
  logic        request_seen = 0;
  logic        ack_seen = 0;
  logic [31:0] rdata_seen = 0;
  int          release_cycles = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
        fail($sformatf("in rst_reg_n reg_ack is %b and reg_rdata %h, expected 0 and 0", reg_ack, reg_rdata));
      release_cycles = 0;
    end else begin
      if (reg_ack && !ack_seen) begin
        ack_rise_time = $realtime;
        if (!request_seen && !reg_req)
          fail("reg_ack rises without a request");
      end
      if (!reg_ack && ack_seen && reg_req && request_seen)
        fail("reg_ack falls while reg_req is still high");
      if (reg_rdata !== rdata_seen && !(reg_ack && !ack_seen && request_seen && !reg_write))
        fail($sformatf("reg_rdata changes from %h to %h without a read being acknowledged", rdata_seen, reg_rdata));
      release_cycles = (reg_ack && !reg_req) ? release_cycles + 1 : 0;
      if (release_cycles == 3)
        fail("reg_ack stays high more than two clk_reg cycles after reg_req fell");
    end
    request_seen = reg_req;
    ack_seen     = rst_n ? reg_ack : 1'b0;
    rdata_seen   = reg_rdata;
  end

endmodule
