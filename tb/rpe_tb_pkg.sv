// RPE testbench definitions

`timescale 1ns/1ps

package rpe_tb_pkg;

  // Error classes
  localparam int ERROR_KINDS = 12;
  localparam int ERR_SETUP = 0;
  localparam int ERR_RECORD = 1;
  localparam int ERR_MISSING = 2;
  localparam int ERR_EXTRA = 3;
  localparam int ERR_FORMAT = 4;
  localparam int ERR_PROTOCOL = 5;
  localparam int ERR_ROW_LATENCY = 6;
  localparam int ERR_WINDOW_LATENCY = 7;
  localparam int ERR_CAMERA = 8;
  localparam int ERR_RESET = 9;
  localparam int ERR_DROPS = 10;
  localparam int ERR_HOST = 11;

  // Messages printed for each class before the rest are only counted
  localparam int ERROR_PRINT_LIMIT = 12;

  // Record kinds as the monitor files them
  localparam int KIND_FRAME = 0;
  localparam int KIND_POSE = 1;
  localparam int KIND_POINT_A = 2;
  localparam int KIND_POINT_B = 3;

  // Latency bounds of the interface
  localparam int ROW_LATENCY_MAX = 32;
  localparam int WINDOW_LATENCY_MAX = 1500;

  typedef logic [ERROR_KINDS-1:0][31:0] error_counts_t;

  function automatic string error_name(int kind);
    case (kind)
      ERR_SETUP:          return "setup";
      ERR_RECORD:         return "record mismatch";
      ERR_MISSING:        return "record missing";
      ERR_EXTRA:          return "record unexpected";
      ERR_FORMAT:         return "record format";
      ERR_PROTOCOL:       return "stream protocol";
      ERR_ROW_LATENCY:    return "row latency";
      ERR_WINDOW_LATENCY: return "window latency";
      ERR_CAMERA:         return "camera stall";
      ERR_RESET:          return "reset response";
      ERR_DROPS:          return "dropped-record count";
      ERR_HOST:           return "host stream";
      default:            return "other";
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_FRAME:   return "frame";
      KIND_POSE:    return "pose";
      KIND_POINT_A: return "point A";
      default:      return "point B";
    endcase
  endfunction

  // Read the run's case folder from +test=NAME
  function automatic string case_dir();
    string name;
    if (!$value$plusargs("test=%s", name)) return "";
    return {"tests/cases/", name, "/"};
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

endpackage
