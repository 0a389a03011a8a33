module zte_tb_axi_master (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  longint      cycle,

  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT = 40;

  real drive_ns = 1.0;
  real sample_ns = 10.0;
  real late_ns = 1.0;
  bit late_sample = 0;
  int stall_percent = 0;
  logic [63:0] random_state = 64'h1;
  int protocol_errors = 0;

  // bus as sampled just before each rising edge
  bit seen_aw;
  bit seen_w;
  bit seen_b;
  bit seen_ar;
  bit seen_r;
  logic [1:0] seen_bresp;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;
  bit seen_bvalid;
  bit seen_rvalid;
  real drive_time = -1.0;

  // edge at which the last response was first offered, before any stall of ready
  longint offered = 0;

  initial begin
    awaddr = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    bready = 0;
    araddr = 0;
    arvalid = 0;
    rready = 0;
  end

  function automatic void configure(real new_drive_ns, real new_sample_ns, real new_late_ns, logic [63:0] seed);
    drive_ns = new_drive_ns;
    sample_ns = new_sample_ns;
    late_ns = new_late_ns;
    random_state = seed | 64'h1;
  endfunction

  function automatic bit stall();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[40:34] < 7'(stall_percent * 128 / 100);
  endfunction

  // the falling edge comes one clk period before the next rising edge
  always @(negedge axi_clk) begin
    #(sample_ns);
    if (late_sample)
      #(late_ns);
    seen_aw = awvalid && awready;
    seen_w = wvalid && wready;
    seen_b = bvalid && bready;
    seen_ar = arvalid && arready;
    seen_r = rvalid && rready;
    seen_bresp = bresp;
    seen_rdata = rdata;
    seen_rresp = rresp;
    seen_bvalid = bvalid;
    seen_rvalid = rvalid;
  end

  task automatic step();
    @(posedge axi_clk);
    #(drive_ns);
    drive_time = $realtime;
  endtask

  task automatic align();
    if ($realtime != drive_time)
      step();
  endtask

  function automatic void drop();
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
  endfunction

  function automatic void complain(string text);
    protocol_errors++;
    $display("ERROR axi master at edge %0d: %s", cycle, text);
  endfunction

  task automatic write_start(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1;
    wvalid = 1;
  endtask

  // done = 0 when an axi reset dropped the transfer
  task automatic write_accept(output bit done, output longint accepted);
    int waited = 0;
    done = 0;
    accepted = 0;
    while (awvalid || wvalid) begin
      step();
      if (seen_aw && awvalid)
        awvalid = 0;
      if (seen_w && wvalid)
        wvalid = 0;
      if (!axi_rst_n) begin
        drop();
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        complain($sformatf("write to %h not accepted in %0d cycles", awaddr, TIMEOUT));
        drop();
        return;
      end
    end
    accepted = cycle;
    done = 1;
  endtask

  task automatic write_response(output logic [1:0] response, output bit done, output longint answered);
    int waited = 0;
    response = 2'bxx;
    done = 0;
    answered = 0;
    offered = 0;
    bready = !stall();
    forever begin
      step();
      if (seen_bvalid && offered == 0)
        offered = cycle;
      if (seen_b) begin
        response = seen_bresp;
        answered = cycle;
        bready = 0;
        done = 1;
        return;
      end
      if (!axi_rst_n) begin
        drop();
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        complain($sformatf("no write response for %h in %0d cycles", awaddr, TIMEOUT));
        drop();
        return;
      end
      bready = !stall();
    end
  endtask

  task automatic write_finish(output logic [1:0] response, output bit done, output longint accepted,
                              output longint answered);
    answered = 0;
    response = 2'bxx;
    write_accept(done, accepted);
    if (done)
      write_response(response, done, answered);
  endtask

  // address first, data some cycles later
  task automatic write_split(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, int data_delay,
                             output logic [1:0] response, output bit done, output longint accepted,
                             output longint answered, output bit early);
    align();
    awaddr = address;
    awvalid = 1;
    early = 0;
    repeat (data_delay) begin
      step();
      if (seen_aw)
        early = 1;
    end
    wdata = data;
    wstrb = strobe;
    wvalid = 1;
    write_finish(response, done, accepted, answered);
  endtask

  task automatic read_start(logic [15:0] address);
    araddr = address;
    arvalid = 1;
  endtask

  task automatic read_accept(output bit done, output longint accepted);
    int waited = 0;
    done = 0;
    accepted = 0;
    while (arvalid) begin
      step();
      if (seen_ar)
        arvalid = 0;
      if (!axi_rst_n) begin
        drop();
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        complain($sformatf("read of %h not accepted in %0d cycles", araddr, TIMEOUT));
        drop();
        return;
      end
    end
    accepted = cycle;
    done = 1;
  endtask

  task automatic read_response(output logic [31:0] data, output logic [1:0] response, output bit done,
                               output longint answered);
    int waited = 0;
    data = 0;
    response = 2'bxx;
    done = 0;
    answered = 0;
    offered = 0;
    rready = !stall();
    forever begin
      step();
      if (seen_rvalid && offered == 0)
        offered = cycle;
      if (seen_r) begin
        data = seen_rdata;
        response = seen_rresp;
        answered = cycle;
        rready = 0;
        done = 1;
        return;
      end
      if (!axi_rst_n) begin
        drop();
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        complain($sformatf("no read response for %h in %0d cycles", araddr, TIMEOUT));
        drop();
        return;
      end
      rready = !stall();
    end
  endtask

  task automatic read_finish(output logic [31:0] data, output logic [1:0] response, output bit done,
                             output longint accepted, output longint answered);
    data = 0;
    response = 2'bxx;
    answered = 0;
    read_accept(done, accepted);
    if (done)
      read_response(data, response, done, answered);
  endtask

  // a write and a read presented in the same cycle
  task automatic write_and_read(logic [15:0] write_address, logic [31:0] data, logic [3:0] strobe,
                                logic [15:0] read_address, output logic [1:0] write_response,
                                output longint write_accepted, output longint write_answered,
                                output logic [31:0] read_data, output logic [1:0] read_response,
                                output longint read_accepted, output longint read_answered, output bit done);
    int waited = 0;
    bit write_done = 0;
    bit read_done = 0;
    align();
    write_start(write_address, data, strobe);
    read_start(read_address);
    write_accepted = 0;
    write_answered = 0;
    read_accepted = 0;
    read_answered = 0;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 0;
    bready = 1;
    rready = 1;
    while (!(write_done && read_done)) begin
      step();
      if (seen_aw && awvalid) begin
        awvalid = 0;
        wvalid = 0;
        write_accepted = cycle;
      end
      if (seen_ar && arvalid) begin
        arvalid = 0;
        read_accepted = cycle;
      end
      if (seen_b && !write_done) begin
        write_done = 1;
        write_response = seen_bresp;
        write_answered = cycle;
        bready = 0;
      end
      if (seen_r && !read_done) begin
        read_done = 1;
        read_response = seen_rresp;
        read_data = seen_rdata;
        read_answered = cycle;
        rready = 0;
      end
      waited++;
      if (!axi_rst_n || waited > 2 * TIMEOUT) begin
        if (axi_rst_n)
          complain("write and read in one cycle did not both complete");
        drop();
        done = 0;
        return;
      end
    end
    done = 1;
  endtask

endmodule
