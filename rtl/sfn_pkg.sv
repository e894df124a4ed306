// ---------------------------------------------------------------------------
// sfn_pkg.sv  Shared sizes, formats and address map
// ---------------------------------------------------------------------------

package sfn_pkg;

  // sizes
  localparam int SITES_PER_LANE = 4;
  localparam int MAX_LANES      = 8;
  localparam int MAX_SITES      = MAX_LANES * SITES_PER_LANE;
  localparam int GROUPS         = 4;
  localparam int FRAME_CYCLES   = 21;
  localparam int CODE_LENGTH    = 8191;
  localparam int TAPS           = 5;

  // formats
  localparam int SAMPLE_BITS    = 12;
  localparam int TERM_BITS      = 18;
  localparam int WEIGHT_BITS    = 13;
  localparam int FINE_BITS      = 10;
  localparam int POINT_BITS     = 16;
  localparam int ACC_BITS       = 28;
  localparam int HIST_BITS      = 24;
  localparam int TIME_BITS      = 48;
  localparam int CHIP_BITS      = 13;
  localparam int LFSR_BITS      = 13;
  localparam int TAG_BITS       = 2;
  localparam int POWER_IN_BITS  = 16;
  localparam int QUOTIENT_BITS  = 12;
  localparam int GAIN_BITS      = 16;
  localparam int PHASE_BITS     = 24;
  localparam int OFFSET_BITS    = 24;
  localparam int SEQ_BITS       = 16;

  // delay-lock latency from the lane's dump register to its new weights
  localparam int DLL_LATENCY    = 16;

  // code period in 1/1024 sample, and half of it
  localparam int PHASE_PERIOD   = CODE_LENGTH * 1024;
  localparam int PHASE_HALF     = PHASE_PERIOD / 2;

  // timestamp wrap correction, 2^48 mod 8191
  localparam int WRAP_STEP      = 512;

  // tap order
  localparam int TAP_M1 = 0;
  localparam int TAP_MH = 1;
  localparam int TAP_P0 = 2;
  localparam int TAP_PH = 3;
  localparam int TAP_P1 = 4;

  // carry codes on the return bus
  localparam logic [1:0] CARRY_NONE  = 2'b00;
  localparam logic [1:0] CARRY_PLUS  = 2'b01;
  localparam logic [1:0] CARRY_MINUS = 2'b11;

  // register map
  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_SITE_START      = 16'h0004;
  localparam logic [15:0] ADDR_SITE_ACTIVE     = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_PENDING     = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE      = 16'h0010;
  localparam logic [15:0] ADDR_LOOP_GAIN       = 16'h0014;
  localparam logic [15:0] ADDR_WRAP_CORRECTION = 16'h0018;
  localparam logic [15:0] ADDR_PPS_TIME_LO     = 16'h001C;
  localparam logic [15:0] ADDR_PPS_TIME_HI     = 16'h0020;
  localparam logic [15:0] ADDR_QUEUE_PEAK      = 16'h0024;
  localparam logic [15:0] ADDR_IRQ_PERSIST     = 16'h0028;

  // memory windows
  localparam logic [15:0] BASE_CFG_CODE        = 16'h1000;
  localparam logic [15:0] BASE_CFG_OFFSET      = 16'h2000;
  localparam logic [15:0] BASE_RESULT          = 16'h4000;
  localparam logic [15:0] BASE_HISTORY         = 16'h8000;
  localparam logic [15:0] HISTORY_STRIDE       = 16'h0800;

  // lane offset in the frame
  function automatic int lane_offset(input int lane);
    case (lane)
      0:       return 0;
      1:       return 1;
      2:       return 8;
      3:       return 9;
      4:       return 4;
      5:       return 5;
      6:       return 12;
      default: return 13;
    endcase
  endfunction

  // Dump-queue entries for a lane count. Each pipe's lanes dump once a
  // cycle at most, one record retires a cycle, and every cycle that brings
  // two dumps adds one to the backlog. One entry more covers the registered
  // input and one is spare.
  function automatic int queue_depth(input int lanes);
    int doubles;
    doubles = 0;
    for (int lane = 4; lane < lanes; lane++) begin
      for (int site = 0; site < SITES_PER_LANE; site++) begin
        if (lane_offset(lane) + 2 * site + 4 < 20) begin
          doubles++;
        end
      end
    end
    return doubles + 2;
  endfunction

endpackage
