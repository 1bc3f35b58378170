// Core pipeline of the analyzer: decode, dispatch, counter banks and result port.
module rha_core (
  input  logic         clk,             // clk_core after its mux
  input  logic         rst_n,           // core reset, synchronous to clk
  input  logic         scan_en,         // clock-gate test enable
  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         rec_ready,
  input  logic [3:0]   overflow_event,  // one pulse per lane overflow event
  input  logic         lock_loss,       // one pulse per loss of lock
  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready
);

  // DECODE
  logic        rec_accept;
  logic        decoded_act;
  logic        decoded_fail;
  logic        decoded_refresh;
  logic        decoded_thresh;
  logic        decoded_status;
  logic [2:0]  decoded_bank;
  logic [15:0] decoded_arg;
  logic [9:0]  decoded_row;
  logic [31:0] decoded_tag;

  rha_decode u_decode (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rec_accept (rec_accept),
    .rec_data   (rec_data),
    .op_act     (decoded_act),
    .op_fail    (decoded_fail),
    .op_refresh (decoded_refresh),
    .op_thresh  (decoded_thresh),
    .op_status  (decoded_status),
    .op_bank    (decoded_bank),
    .op_arg     (decoded_arg),
    .op_row     (decoded_row),
    .op_tag     (decoded_tag)
  );

  // DISPATCH
  logic [7:0]  bank_select;
  logic        bank_act;
  logic        bank_fail;
  logic        bank_refresh;
  logic        bank_thresh;
  logic [15:0] bank_arg;
  logic        issue_fail;
  logic        issue_status;
  logic [2:0]  issue_bank;
  logic [9:0]  issue_row;
  logic [31:0] issue_tag;

  rha_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_accept   (rec_accept),
    .in_act       (decoded_act),
    .in_fail      (decoded_fail),
    .in_refresh   (decoded_refresh),
    .in_thresh    (decoded_thresh),
    .in_status    (decoded_status),
    .in_bank      (decoded_bank),
    .in_arg       (decoded_arg),
    .in_row       (decoded_row),
    .in_tag       (decoded_tag),
    .bank_select  (bank_select),
    .bank_act     (bank_act),
    .bank_fail    (bank_fail),
    .bank_refresh (bank_refresh),
    .bank_thresh  (bank_thresh),
    .bank_arg     (bank_arg),
    .issue_fail   (issue_fail),
    .issue_status (issue_status),
    .issue_bank   (issue_bank),
    .issue_row    (issue_row),
    .issue_tag    (issue_tag)
  );

  // COUNTER BANKS
  logic [7:0]   bank_hit;
  logic [31:0]  bank_flags;
  logic [511:0] bank_counts;

  rha_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_select     (bank_select[0]),
    .op_act        (bank_act),
    .op_fail       (bank_fail),
    .op_refresh    (bank_refresh),
    .op_thresh     (bank_thresh),
    .op_arg        (bank_arg),
    .result_hit    (bank_hit[0]),
    .result_flags  (bank_flags[3:0]),
    .result_counts (bank_counts[63:0])
  );

  rha_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_select     (bank_select[1]),
    .op_act        (bank_act),
    .op_fail       (bank_fail),
    .op_refresh    (bank_refresh),
    .op_thresh     (bank_thresh),
    .op_arg        (bank_arg),
    .result_hit    (bank_hit[1]),
    .result_flags  (bank_flags[7:4]),
    .result_counts (bank_counts[127:64])
  );

  rha_bank u_bank2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_select     (bank_select[2]),
    .op_act        (bank_act),
    .op_fail       (bank_fail),
    .op_refresh    (bank_refresh),
    .op_thresh     (bank_thresh),
    .op_arg        (bank_arg),
    .result_hit    (bank_hit[2]),
    .result_flags  (bank_flags[11:8]),
    .result_counts (bank_counts[191:128])
  );

  rha_bank u_bank3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_select     (bank_select[3]),
    .op_act        (bank_act),
    .op_fail       (bank_fail),
    .op_refresh    (bank_refresh),
    .op_thresh     (bank_thresh),
    .op_arg        (bank_arg),
    .result_hit    (bank_hit[3]),
    .result_flags  (bank_flags[15:12]),
    .result_counts (bank_counts[255:192])
  );

  rha_bank u_bank4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_select     (bank_select[4]),
    .op_act        (bank_act),
    .op_fail       (bank_fail),
    .op_refresh    (bank_refresh),
    .op_thresh     (bank_thresh),
    .op_arg        (bank_arg),
    .result_hit    (bank_hit[4]),
    .result_flags  (bank_flags[19:16]),
    .result_counts (bank_counts[319:256])
  );

  rha_bank u_bank5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_select     (bank_select[5]),
    .op_act        (bank_act),
    .op_fail       (bank_fail),
    .op_refresh    (bank_refresh),
    .op_thresh     (bank_thresh),
    .op_arg        (bank_arg),
    .result_hit    (bank_hit[5]),
    .result_flags  (bank_flags[23:20]),
    .result_counts (bank_counts[383:320])
  );

  rha_bank u_bank6 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_select     (bank_select[6]),
    .op_act        (bank_act),
    .op_fail       (bank_fail),
    .op_refresh    (bank_refresh),
    .op_thresh     (bank_thresh),
    .op_arg        (bank_arg),
    .result_hit    (bank_hit[6]),
    .result_flags  (bank_flags[27:24]),
    .result_counts (bank_counts[447:384])
  );

  rha_bank u_bank7 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_select     (bank_select[7]),
    .op_act        (bank_act),
    .op_fail       (bank_fail),
    .op_refresh    (bank_refresh),
    .op_thresh     (bank_thresh),
    .op_arg        (bank_arg),
    .result_hit    (bank_hit[7]),
    .result_flags  (bank_flags[31:28]),
    .result_counts (bank_counts[511:448])
  );

  // STATUS COUNTERS
  logic        record_dropped;
  logic [31:0] overflow_count;
  logic [7:0]  lock_loss_count;
  logic [15:0] drop_count;

  rha_status u_status (
    .clk             (clk),
    .rst_n           (rst_n),
    .overflow_event  (overflow_event),
    .lock_loss       (lock_loss),
    .record_dropped  (record_dropped),
    .overflow_count  (overflow_count),
    .lock_loss_count (lock_loss_count),
    .drop_count      (drop_count)
  );

  // COLLECTOR AND RESULT PORT
  rha_collect u_collect (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .issue_fail         (issue_fail),
    .issue_status       (issue_status),
    .issue_bank         (issue_bank),
    .issue_row          (issue_row),
    .issue_physical_row (bank_arg[9:0]),
    .issue_tag          (issue_tag),
    .bank_hit           (bank_hit),
    .bank_flags         (bank_flags),
    .bank_counts        (bank_counts),
    .overflow_count     (overflow_count),
    .lock_loss_count    (lock_loss_count),
    .drop_count         (drop_count),
    .record_dropped     (record_dropped),
    .res_data           (res_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready)
  );

endmodule
