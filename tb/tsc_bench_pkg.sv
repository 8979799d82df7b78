package tsc_bench_pkg;

  // operations
  localparam int OP_REG_WRITE = 1;
  localparam int OP_REG_READ = 2;
  localparam int OP_COEF_WRITE = 3;
  localparam int OP_COEF_READ = 4;
  localparam int OP_HIST_READ = 5;

  // response status
  localparam int ST_OK = 0;
  localparam int ST_BAD_OP = 1;
  localparam int ST_BAD_LENGTH = 2;
  localparam int ST_BAD_ADDR = 3;
  localparam int ST_REFUSED = 4;
  localparam int ST_BAD_VALUE = 5;
  localparam int ST_CORE_RESET = 6;
  localparam int ST_ABORTED = 7;

  // register map
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_MODE = 'h001;
  localparam int ADDR_EST_CTRL = 'h002;
  localparam int ADDR_VISIT = 'h003;
  localparam int ADDR_STEP = 'h004;
  localparam int ADDR_TRIM_CTRL = 'h005;
  localparam int ADDR_STATUS = 'h006;
  localparam int ADDR_STATUS_CLEAR = 'h007;
  localparam int ADDR_VISITS = 'h008;
  localparam int ADDR_DELAY = 'h010;
  localparam int ADDR_GAIN = 'h011;
  localparam int ADDR_OFFSET = 'h012;
  localparam int ADDR_TRIM = 'h013;
  localparam int ADDR_RSUM_SKEW = 'h040;
  localparam int ADDR_RSUM_GAIN = 'h041;
  localparam int ADDR_RSUM_OFF = 'h042;

  // reset values
  localparam logic [31:0] RESET_VISIT = 32'h0000_1008;
  localparam logic [31:0] RESET_TRIM_CTRL = 32'h0020_C040;
  localparam int RESET_DELAY = 'h8000;
  localparam int RESET_TRIM = 32;

  localparam int K_UPDATE = 48;
  localparam int UNITY = 65536;

  // a MODE write that changes half_rate reloads every lane first, about 130 cycles
  localparam int MODE_RESPONSE_BOUND = 400;

  function automatic longint rnd(longint a, int k);
    if (k <= 0)
      return a;
    return (a + (longint'(1) <<< (k - 1)) - ((a < 0) ? 1 : 0)) >>> k;
  endfunction

  function automatic longint sat(longint a, int w);
    longint high;
    longint low;
    high = (longint'(1) <<< (w - 1)) - 1;
    low = -(longint'(1) <<< (w - 1));
    if (a > high)
      return high;
    if (a < low)
      return low;
    return a;
  endfunction

  function automatic longint signed_field(longint value, int w);
    longint mask;
    mask = (longint'(1) <<< w) - 1;
    value = value & mask;
    if (value >= (longint'(1) <<< (w - 1)))
      value = value - (longint'(1) <<< w);
    return value;
  endfunction

  // loader scaling of one tap by the gain error
  function automatic int scale_tap(int tap, int gain);
    return int'(sat(rnd(longint'(tap) * (UNITY + gain), 16), 18));
  endfunction

  // coefficient entry of a delay code in the mode in force
  function automatic int entry_index(int delay, bit half);
    if (half)
      return (delay + 32768) >> 9;
    return delay >> 8;
  endfunction

  function automatic int entry_field(logic [127:0] entry, int f);
    return int'(signed_field(longint'(entry[18*f +: 18]), 18));
  endfunction

  function automatic logic [31:0] header(int op, int count, int addr);
    return {op[3:0], count[3:0], 12'h000, addr[11:0]};
  endfunction

  function automatic string status_name(int code);
    case (code)
      ST_OK: return "OK";
      ST_BAD_OP: return "BAD_OP";
      ST_BAD_LENGTH: return "BAD_LENGTH";
      ST_BAD_ADDR: return "BAD_ADDR";
      ST_REFUSED: return "REFUSED";
      ST_BAD_VALUE: return "BAD_VALUE";
      ST_CORE_RESET: return "CORE_RESET";
      ST_ABORTED: return "ABORTED";
      default: return $sformatf("status %0d", code);
    endcase
  endfunction

endpackage
