// AHB-Lite slave on the fabric clock, passing register accesses to the core side by a request and acknowledge handshake.
module ctx_ahb_slave (
  input  logic                  fclk,
  input  logic                  frst_n,

  // AHB-LITE
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  // HANDSHAKE TO THE CORE SIDE
  output logic                  hs_req,
  output logic                  hs_write,
  output logic [5:0]            hs_word,
  output logic [31:0]           hs_wdata,
  input  logic                  hs_ack,
  input  logic [31:0]           hs_rdata,
  input  logic                  hs_error,
  input  logic                  core_alive
);

  localparam logic [31:0] ID_VALUE = 32'h43545801;

  // DATA PHASE STATES
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_RESULT,
    PHASE_ERROR1,
    PHASE_ERROR2
  } phase_t;

  // SYNCHRONIZERS
  logic acknowledge;
  logic alive;

  synchronizer u_ack_sync (
    .clk      (fclk),
    .async_in (hs_ack),
    .sync_out (acknowledge)
  );

  synchronizer u_alive_sync (
    .clk      (fclk),
    .async_in (core_alive),
    .sync_out (alive)
  );

  // ADDRESS PHASE
  logic accept;
  logic malformed;
  logic is_id;
  logic unmapped;

  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign malformed = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
  assign is_id = ahb_haddr[11:2] == 10'd0;
  assign unmapped = ahb_haddr[11:8] != 4'd0;

  // HANDSHAKE CONTROL
  phase_t     phase;
  logic       issued;
  logic       start;
  logic       revive;
  logic       phase_write;
  logic [5:0] phase_word;
  logic       result_error;

  assign start = frst_n & (phase == PHASE_WAIT) & ~issued & ~hs_req & ~acknowledge & alive;
  assign revive = frst_n & ~hs_req & ~acknowledge & ~alive;

  // A request stays up until it is acknowledged, also through a fabric reset, so that a late
  // acknowledge is never taken as the answer to a newer access. Only while the core side is in
  // reset or not yet revived does the fabric reset drop it, since such a request is answered
  // with an error and performs nothing.
  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      hs_req <= hs_req & ~acknowledge & alive;
    end else begin
      hs_req <= (hs_req & ~acknowledge) | start | revive;
    end
  end

  // The ID word, never sent for an access, asks the core side to come back after its reset
  always_ff @(posedge fclk) begin
    if (start) begin
      hs_write <= phase_write;
      hs_word <= phase_word;
      hs_wdata <= ahb_hwdata;
    end else if (revive) begin
      hs_write <= 1'b0;
      hs_word <= 6'd0;
    end
  end

  // DATA PHASE
  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      phase <= PHASE_IDLE;
      issued <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else if (accept) begin
      issued <= 1'b0;
      if (malformed || (!is_id && !alive)) begin
        phase <= PHASE_ERROR1;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (is_id || unmapped) begin
        phase <= PHASE_IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
        ahb_hrdata <= is_id ? ID_VALUE : 32'd0;
      end else begin
        phase <= PHASE_WAIT;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b0;
      end
    end else begin
      case (phase)
        PHASE_WAIT: begin
          if (start) begin
            issued <= 1'b1;
          end

          if (issued && acknowledge) begin
            phase <= PHASE_RESULT;
            issued <= 1'b0;
            ahb_hrdata <= hs_rdata;
          end else if (!alive) begin
            phase <= PHASE_ERROR1;
            issued <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end

        PHASE_RESULT: begin
          if (result_error) begin
            phase <= PHASE_ERROR1;
            ahb_hresp <= 1'b1;
          end else begin
            phase <= PHASE_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end

        PHASE_ERROR1: begin
          phase <= PHASE_ERROR2;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          phase <= PHASE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // Answer fields are stable while the acknowledge is high
  always_ff @(posedge fclk) begin
    if (phase == PHASE_WAIT && issued && acknowledge) begin
      result_error <= hs_error;
    end
  end

  // TRANSFER FIELDS
  always_ff @(posedge fclk) begin
    if (accept) begin
      phase_write <= ahb_hwrite;
      phase_word <= ahb_haddr[7:2];
    end
  end

endmodule
