`timescale 1ns/1ps
package gating_check_window;
  bit counting = 1'b0;
  bit steady = 1'b0;
endpackage

// One monitor watches one macro clock pin. The enable is the wrapper's own
// port and the access the macro's, both sampled at the rising edge of the
// ungated clock. The specified access is worked out by the reference module
// of the level from the conditions of the specification, never from the
// enable net, so a gate that opens in other cycles disagrees with it. With
// MACRO low the monitor watches the output of a register clock gate instead,
// which has no access of its own, so its access input is ignored.
module gating_pin_monitor #(
  parameter bit MACRO = 1'b1
) (
  input logic clk,
  input logic enable,
  input logic access,
  input logic specified,
  input logic pin
);

  longint cycles = 0;
  longint enabled = 0;
  longint accesses = 0;
  longint specified_cycles = 0;
  longint edges = 0;
  longint steady_cycles = 0;
  longint steady_enabled = 0;
  longint steady_edges = 0;
  longint lost = 0;
  longint spurious = 0;
  longint closed = 0;
  longint unused = 0;
  longint stray = 0;
  longint unknown = 0;
  longint extra = 0;
  longint missed = 0;
  longint first_lost = -1;
  longint first_spurious = -1;
  longint first_closed = -1;
  longint first_unused = -1;
  longint first_stray = -1;
  longint first_unknown = -1;
  longint first_extra = -1;
  longint first_missed = -1;

  logic enable_sample;
  logic access_sample;
  logic specified_sample;
  bit counting_sample = 1'b0;
  bit steady_sample = 1'b0;
  int rises_high = 0;
  int rises_low = 0;
  bit pin_unknown = 1'b0;

  always @(posedge clk) begin
    enable_sample = enable;
    access_sample = access;
    specified_sample = specified;
    counting_sample = gating_check_window::counting;
    steady_sample = gating_check_window::steady;
  end

  always @(posedge pin) begin
    if (clk === 1'b1)
      rises_high++;
    else
      rises_low++;
  end

  always @(pin)
    if ($isunknown(pin))
      pin_unknown = 1'b1;

  // judged at the falling edge, once the cycle's pin edge has come or not
  always @(negedge clk) begin
    bit edge_seen;
    edge_seen = rises_high != 0;
    if (counting_sample) begin
      if ($isunknown({enable_sample, MACRO ? access_sample : 1'b0, specified_sample}) || pin_unknown) begin
        unknown++;
        if (first_unknown < 0)
          first_unknown = cycles;
      end
      if (MACRO && access_sample === 1'b1 && !edge_seen) begin
        lost++;
        if (first_lost < 0)
          first_lost = cycles;
      end
      if (edge_seen && enable_sample !== 1'b1) begin
        spurious++;
        if (first_spurious < 0)
          first_spurious = cycles;
      end
      if (enable_sample === 1'b1 && !edge_seen) begin
        closed++;
        if (first_closed < 0)
          first_closed = cycles;
      end
      if (MACRO && edge_seen && access_sample !== 1'b1) begin
        unused++;
        if (first_unused < 0)
          first_unused = cycles;
      end
      if (rises_high > 1 || rises_low != 0) begin
        stray += rises_low + (rises_high > 1 ? rises_high - 1 : 0);
        if (first_stray < 0)
          first_stray = cycles;
      end
      if (edge_seen && specified_sample !== 1'b1) begin
        extra++;
        if (first_extra < 0)
          first_extra = cycles;
      end
      if (specified_sample === 1'b1 && !edge_seen) begin
        missed++;
        if (first_missed < 0)
          first_missed = cycles;
      end
      enabled += enable_sample === 1'b1;
      accesses += MACRO && access_sample === 1'b1;
      specified_cycles += specified_sample === 1'b1;
      edges += edge_seen;
      if (steady_sample) begin
        steady_cycles++;
        steady_enabled += enable_sample === 1'b1;
        steady_edges += edge_seen;
      end
      cycles++;
    end
    rises_high = 0;
    rises_low = 0;
    pin_unknown = $isunknown(pin);
  end

  final
    $display("GATING %m %s cycles %0d enabled %0d accesses %0d specified %0d edges %0d steady %0d %0d %0d lost %0d %0d spurious %0d %0d closed %0d %0d unused %0d %0d stray %0d %0d unknown %0d %0d extra %0d %0d missed %0d %0d",
             MACRO ? "macro" : "register", cycles, enabled, accesses, specified_cycles, edges, steady_cycles, steady_enabled, steady_edges,
             lost, first_lost, spurious, first_spurious, closed, first_closed, unused, first_unused,
             stray, first_stray, unknown, first_unknown, extra, first_extra, missed, first_missed);

endmodule

// The generate blocks repeat the names of the level's own instances, so a
// monitor's path without "gating_reference" is that of its wrapper.
module gating_engine_reference (
  input logic       clk,
  input logic       reset,
  input logic       issue,
  input logic [9:0] issue_column,
  input logic [4:0] issue_bank,
  input logic       issue_syndrome_pass,
  input logic       cancel,
  input logic [63:0] read_decision,
  input logic [63:0] new_decision,
  input logic       load_request,
  input logic [4:0] load_bank,
  input logic       unload_request,
  input logic [4:0] unload_bank,
  input logic [4:0] received_enable,
  input logic [4:0] received_access,
  input logic [4:0] received_pin,
  input logic [4:0] decision_enable,
  input logic [4:0] decision_access,
  input logic [4:0] decision_pin,
  input logic [3:0] read_enable,
  input logic [3:0] read_access,
  input logic [3:0] read_pin,
  input logic [3:0] write_enable,
  input logic [3:0] write_access,
  input logic [3:0] write_pin,
  input logic       front_enable,
  input logic       front_pin,
  input logic       back_enable,
  input logic       back_pin,
  input logic       metric_enable,
  input logic       metric_pin,
  input logic       count_enable,
  input logic       count_pin,
  input logic       config_enable,
  input logic       config_pin
);

  // column stages C1 to C7
  logic [7:1]       valid;
  logic [4:1][4:0]  bank;
  logic [6:1]       syndrome_pass;
  logic [7:1]       last_column;
  logic [4:3][63:0] decision_read;
  logic             syndrome_write;
  logic             flipped;

  // the two columns issued up to the stop are cancelled in C1 and C2
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      syndrome_write <= 1'b0;
    end else begin
      valid[1] <= issue;
      valid[2] <= valid[1] & ~cancel;
      valid[3] <= valid[2] & ~cancel;
      valid[7:4] <= valid[6:3];
      syndrome_write <= valid[4] & (syndrome_pass[4] | flipped);
    end
    bank <= {bank[3:1], issue_bank};
    syndrome_pass <= {syndrome_pass[5:1], issue_syndrome_pass};
    last_column <= {last_column[6:1], issue_column == 10'd575};
    decision_read <= {decision_read[3], read_decision};
  end

  // a column flipped a bit if the decision word it writes back differs from the one it read
  assign flipped = new_decision != decision_read[4];

  // decoding first, then the unload, then the load
  logic [4:0] decode_read;
  logic [4:0] decode_reserve;
  logic [4:0] decode_write;
  logic [4:0] unload_read;
  logic [4:0] load_write;
  logic       syndrome_read;

  assign decode_read = issue ? issue_bank : '0;
  assign decode_reserve = valid[4] ? bank[4] : '0;
  assign decode_write = flipped ? decode_reserve : '0;
  assign unload_read = (unload_request ? unload_bank : '0) & ~decode_read & ~decode_reserve;
  assign load_write = (load_request ? load_bank : '0) & ~decode_read & ~decode_reserve & ~unload_read;

  // the first touch, columns 0 to 15 of the syndrome pass, is not read
  assign syndrome_read = issue & ~(issue_syndrome_pass & (issue_column < 10'd16));

  // Each register group takes an edge at the end of every stage whose
  // results it holds, and every gate is open during the reset. A column holds
  // C0 and C1 whatever the cancel, because a cancel takes effect at the end
  // of the stage. The gates of the load and unload pin registers and entries
  // are not monitored, since the specification gives them no cycles apart
  // from their own enables and fixes no entry order.
  logic front_open;
  logic back_open;
  logic metric_open;
  logic count_open;
  logic config_open;

  // C1 to C3 and C4 to C7 groups
  assign front_open = reset | issue | valid[1] | valid[2];
  assign back_open = reset | (|valid[6:3]);

  // metric planes and population counts of C3 to C5, counted from pass 2 on
  assign metric_open = reset | (|(valid[5:3] & ~syndrome_pass[5:3]));

  // pass counts accumulate in C6 and clear in C7 of column 575
  assign count_open = reset | (valid[6] & ~syndrome_pass[6]) | (valid[7] & last_column[7]);

  // configuration taken at the end of C0 of column 0 of a syndrome pass
  assign config_open = reset | (issue & issue_syndrome_pass & (issue_column == 10'd0));

  if (1) begin : u_gate_front
    gating_pin_monitor #(.MACRO(1'b0)) gclk_monitor (
      .clk      (clk),
      .enable   (front_enable),
      .access   (1'b0),
      .specified(front_open),
      .pin      (front_pin)
    );
  end

  if (1) begin : u_gate_back
    gating_pin_monitor #(.MACRO(1'b0)) gclk_monitor (
      .clk      (clk),
      .enable   (back_enable),
      .access   (1'b0),
      .specified(back_open),
      .pin      (back_pin)
    );
  end

  if (1) begin : u_gate_metric
    gating_pin_monitor #(.MACRO(1'b0)) gclk_monitor (
      .clk      (clk),
      .enable   (metric_enable),
      .access   (1'b0),
      .specified(metric_open),
      .pin      (metric_pin)
    );
  end

  if (1) begin : u_gate_count
    gating_pin_monitor #(.MACRO(1'b0)) gclk_monitor (
      .clk      (clk),
      .enable   (count_enable),
      .access   (1'b0),
      .specified(count_open),
      .pin      (count_pin)
    );
  end

  if (1) begin : u_gate_config
    gating_pin_monitor #(.MACRO(1'b0)) gclk_monitor (
      .clk      (clk),
      .enable   (config_enable),
      .access   (1'b0),
      .specified(config_open),
      .pin      (config_pin)
    );
  end

  if (1) begin : u_banks
    for (genvar b = 0; b < 5; b++) begin : g_bank
      if (1) begin : u_received
        gating_pin_monitor clk_monitor (
          .clk      (clk),
          .enable   (received_enable[b]),
          .access   (received_access[b]),
          .specified(decode_read[b] | load_write[b]),
          .pin      (received_pin[b])
        );
      end

      if (1) begin : u_decision
        gating_pin_monitor clk_monitor (
          .clk      (clk),
          .enable   (decision_enable[b]),
          .access   (decision_access[b]),
          .specified(decode_read[b] | decode_write[b] | load_write[b] | unload_read[b]),
          .pin      (decision_pin[b])
        );
      end
    end
  end

  if (1) begin : u_column
    for (genvar k = 0; k < 4; k++) begin : g_layer
      if (1) begin : u_syndrome
        gating_pin_monitor rclk_monitor (
          .clk      (clk),
          .enable   (read_enable[k]),
          .access   (read_access[k]),
          .specified(syndrome_read),
          .pin      (read_pin[k])
        );

        gating_pin_monitor wclk_monitor (
          .clk      (clk),
          .enable   (write_enable[k]),
          .access   (write_access[k]),
          .specified(syndrome_write),
          .pin      (write_pin[k])
        );
      end
    end
  end

endmodule

// staging slot s, word w at linear address 576 s + w, in bank address mod 5
module gating_staging_reference (
  input logic       clk,
  input logic       reset,
  input logic       write_request,
  input logic       write_slot,
  input logic [9:0] write_beat,
  input logic       read_issue,
  input logic       read_slot,
  input logic [9:0] read_beat,
  input logic [4:0] enable,
  input logic [4:0] access,
  input logic [4:0] pin
);

  function automatic logic [4:0] bank_of(logic slot, logic [9:0] word);
    return 5'b00001 << ((576 * slot + word) % 5);
  endfunction

  // the bank registers take each write and read one cycle before the RAM
  logic [4:0] specified;

  always_ff @(posedge clk) begin
    if (reset)
      specified <= '0;
    else
      specified <= (write_request ? bank_of(write_slot, write_beat) : '0)
                 | (read_issue ? bank_of(read_slot, read_beat) : '0);
  end

  for (genvar b = 0; b < 5; b++) begin : g_staging
    if (1) begin : u_ram
      gating_pin_monitor clk_monitor (
        .clk      (clk),
        .enable   (enable[b]),
        .access   (access[b]),
        .specified(specified[b]),
        .pin      (pin[b])
      );
    end
  end

endmodule

// output word w of a slot in bank w mod 4
module gating_output_reference (
  input logic       clk,
  input logic       reset,
  input logic       beat,
  input logic [8:0] write_beat,
  input logic       read_issue,
  input logic [8:0] read_beat,
  input logic [3:0] enable,
  input logic [3:0] access,
  input logic [3:0] pin
);

  // a beat in the pin registers is written two edges later
  logic       write_stage;
  logic [1:0] write_bank;
  logic [3:0] specified;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_stage <= 1'b0;
      specified <= '0;
    end else begin
      write_stage <= beat;
      specified <= (write_stage ? 4'b0001 << write_bank : '0) | (read_issue ? 4'b0001 << read_beat[1:0] : '0);
    end
    write_bank <= write_beat[1:0];
  end

  for (genvar b = 0; b < 4; b++) begin : g_output
    if (1) begin : u_ram
      gating_pin_monitor clk_monitor (
        .clk      (clk),
        .enable   (enable[b]),
        .access   (access[b]),
        .specified(specified[b]),
        .pin      (pin[b])
      );
    end
  end

endmodule

bind ldpc_engine gating_engine_reference gating_reference (
  .clk                (core_clk),
  .reset              (reset),
  .issue              (issue),
  .issue_column       (issue_column),
  .issue_bank         (issue_bank),
  .issue_syndrome_pass(issue_syndrome_pass),
  .cancel             (cancel),
  .read_decision      (c2_decision),
  .new_decision       (c4_decision),
  .load_request       (load_request),
  .load_bank          (load_bank),
  .unload_request     (unload_request),
  .unload_bank        (unload_bank),
  .received_enable({u_banks.g_bank[4].u_received.enable, u_banks.g_bank[3].u_received.enable,
                    u_banks.g_bank[2].u_received.enable, u_banks.g_bank[1].u_received.enable,
                    u_banks.g_bank[0].u_received.enable}),
  .received_access({u_banks.g_bank[4].u_received.u_macro.ce_in, u_banks.g_bank[3].u_received.u_macro.ce_in,
                    u_banks.g_bank[2].u_received.u_macro.ce_in, u_banks.g_bank[1].u_received.u_macro.ce_in,
                    u_banks.g_bank[0].u_received.u_macro.ce_in}),
  .received_pin   ({u_banks.g_bank[4].u_received.u_macro.clk, u_banks.g_bank[3].u_received.u_macro.clk,
                    u_banks.g_bank[2].u_received.u_macro.clk, u_banks.g_bank[1].u_received.u_macro.clk,
                    u_banks.g_bank[0].u_received.u_macro.clk}),
  .decision_enable({u_banks.g_bank[4].u_decision.enable, u_banks.g_bank[3].u_decision.enable,
                    u_banks.g_bank[2].u_decision.enable, u_banks.g_bank[1].u_decision.enable,
                    u_banks.g_bank[0].u_decision.enable}),
  .decision_access({u_banks.g_bank[4].u_decision.u_macro.ce_in, u_banks.g_bank[3].u_decision.u_macro.ce_in,
                    u_banks.g_bank[2].u_decision.u_macro.ce_in, u_banks.g_bank[1].u_decision.u_macro.ce_in,
                    u_banks.g_bank[0].u_decision.u_macro.ce_in}),
  .decision_pin   ({u_banks.g_bank[4].u_decision.u_macro.clk, u_banks.g_bank[3].u_decision.u_macro.clk,
                    u_banks.g_bank[2].u_decision.u_macro.clk, u_banks.g_bank[1].u_decision.u_macro.clk,
                    u_banks.g_bank[0].u_decision.u_macro.clk}),
  .read_enable    ({u_column.g_layer[3].u_syndrome.read, u_column.g_layer[2].u_syndrome.read,
                    u_column.g_layer[1].u_syndrome.read, u_column.g_layer[0].u_syndrome.read}),
  .read_access    ({u_column.g_layer[3].u_syndrome.u_macro.ren_in, u_column.g_layer[2].u_syndrome.u_macro.ren_in,
                    u_column.g_layer[1].u_syndrome.u_macro.ren_in, u_column.g_layer[0].u_syndrome.u_macro.ren_in}),
  .read_pin       ({u_column.g_layer[3].u_syndrome.u_macro.rclk, u_column.g_layer[2].u_syndrome.u_macro.rclk,
                    u_column.g_layer[1].u_syndrome.u_macro.rclk, u_column.g_layer[0].u_syndrome.u_macro.rclk}),
  .write_enable   ({u_column.g_layer[3].u_syndrome.write, u_column.g_layer[2].u_syndrome.write,
                    u_column.g_layer[1].u_syndrome.write, u_column.g_layer[0].u_syndrome.write}),
  .write_access   ({u_column.g_layer[3].u_syndrome.u_macro.wen_in, u_column.g_layer[2].u_syndrome.u_macro.wen_in,
                    u_column.g_layer[1].u_syndrome.u_macro.wen_in, u_column.g_layer[0].u_syndrome.u_macro.wen_in}),
  .write_pin      ({u_column.g_layer[3].u_syndrome.u_macro.wclk, u_column.g_layer[2].u_syndrome.u_macro.wclk,
                    u_column.g_layer[1].u_syndrome.u_macro.wclk, u_column.g_layer[0].u_syndrome.u_macro.wclk}),
  .front_enable   (u_gate_front.u_cell.ENA),
  .front_pin      (u_gate_front.gated_clk),
  .back_enable    (u_gate_back.u_cell.ENA),
  .back_pin       (u_gate_back.gated_clk),
  .metric_enable  (u_gate_metric.u_cell.ENA),
  .metric_pin     (u_gate_metric.gated_clk),
  .count_enable   (u_gate_count.u_cell.ENA),
  .count_pin      (u_gate_count.gated_clk),
  .config_enable  (u_gate_config.u_cell.ENA),
  .config_pin     (u_gate_config.gated_clk)
);

bind ldpc_dispatcher gating_staging_reference gating_reference (
  .clk          (core_clk),
  .reset        (core_reset),
  .write_request(write_request),
  .write_slot   (write_slot),
  .write_beat   (beat),
  .read_issue   (read_issue),
  .read_slot    (load_slot),
  .read_beat    (load_beat),
  .enable({g_staging[4].u_ram.enable, g_staging[3].u_ram.enable, g_staging[2].u_ram.enable,
           g_staging[1].u_ram.enable, g_staging[0].u_ram.enable}),
  .access({g_staging[4].u_ram.u_macro.ce_in, g_staging[3].u_ram.u_macro.ce_in, g_staging[2].u_ram.u_macro.ce_in,
           g_staging[1].u_ram.u_macro.ce_in, g_staging[0].u_ram.u_macro.ce_in}),
  .pin   ({g_staging[4].u_ram.u_macro.clk, g_staging[3].u_ram.u_macro.clk, g_staging[2].u_ram.u_macro.clk,
           g_staging[1].u_ram.u_macro.clk, g_staging[0].u_ram.u_macro.clk})
);

bind ldpc_collector gating_output_reference gating_reference (
  .clk       (core_clk),
  .reset     (core_reset),
  .beat      (beat),
  .write_beat(received),
  .read_issue(read_issue),
  .read_beat (read_beat),
  .enable({g_output[3].u_ram.enable, g_output[2].u_ram.enable, g_output[1].u_ram.enable, g_output[0].u_ram.enable}),
  .access({g_output[3].u_ram.u_macro.ce_in, g_output[2].u_ram.u_macro.ce_in, g_output[1].u_ram.u_macro.ce_in,
           g_output[0].u_ram.u_macro.ce_in}),
  .pin   ({g_output[3].u_ram.u_macro.clk, g_output[2].u_ram.u_macro.clk, g_output[1].u_ram.u_macro.clk,
           g_output[0].u_ram.u_macro.clk})
);

module gating_check_tb;

  ldpc_tb bench ();

  // Cycles count from the release of the core reset. The steady window is
  // the bench's own throughput window, from the delivery of the codeword
  // that opens its whole rounds to the delivery of the last.
  int total;
  int span;

  initial begin
    if (!$value$plusargs("codewords=%d", total))
      total = 24;
    span = 4 * ((total - 4) / 4);
  end

  always @(negedge bench.core_clk) begin
    gating_check_window::counting = bench.core_rst_n === 1'b1;
    gating_check_window::steady = bench.delivered_count >= total - span && bench.delivered_count < total;
  end

endmodule
