#!/usr/bin/env python3
"""Copies rtl/ with one sign-off mutant written back into the source.

A mutant that sign-off placed in one instance is gated there by slice_id and lane.
"""

import argparse
import pathlib
import shutil
import sys


MUTANTS = {
    # slice run S8, 0: u_control.clear_address[6] inverted at the flop's output
    "clear_address": [
        ("rtl/slice/fsc_slice_control.v",
         "  output reg  [7:0]   clear_address,",
         "  output wire [7:0]   clear_address,"),
        ("rtl/slice/fsc_slice_control.v",
         "  // clear after reset\n",
         "  // clear after reset\n"
         "  reg [7:0] clear_count;\n"
         "  assign clear_address = clear_count ^ 8'h40;\n\n"),
        ("rtl/slice/fsc_slice_control.v",
         "      clear_address <= 8'd0;",
         "      clear_count   <= 8'd0;"),
        ("rtl/slice/fsc_slice_control.v",
         "      clear_address <= clear_address + 8'd1;",
         "      clear_count   <= clear_address + 8'd1;"),
    ],

    # slice run S8, 25: g_lane[0].u_project.s5_u_high[5] inverted at the flop's output
    "u_high": [
        ("rtl/slice/fsc_project.v",
         "  input  wire                 clk,\n",
         "  input  wire                 clk,\n"
         "  input  wire                 mutate,\n"),
        ("rtl/slice/fsc_project.v",
         "{s5_u_high, 8'd0}",
         "{s5_u_high ^ {30'd0, mutate, 5'd0}, 8'd0}"),
        ("rtl/slice/fsc_slice.v",
         "        .TAG_WIDTH (1)) u_project (\n        .clk        (clk),\n",
         "        .TAG_WIDTH (1)) u_project (\n        .clk        (clk),\n"
         "        .mutate     (b == 0),\n"),
    ],

    # slice run S8, 28: last stuck at 1 in the logic of g_lane[0].u_voxel_update.column_release
    "column_release": [
        ("rtl/slice/fsc_voxel_update.v",
         "            column_release <= 1'b1;\n        end\n",
         "            column_release <= 1'b1;\n        end\n"
         "        if (lane == 1'b0 && mask_next == 16'd0)\n"
         "          column_release <= 1'b1;\n"),
    ],

    # slice default draw on the bench of 4e99dd3, 1: the value after 'record_valid <= 1'b0;' stuck at 1
    # in the logic of g_lane[0].u_voxel_update.record_valid
    "record_valid": [
        ("rtl/slice/fsc_voxel_update.v",
         "            column_release <= 1'b1;\n        end\n",
         "            column_release <= 1'b1;\n"
         "          if (lane == 1'b0)\n"
         "            record_valid <= 1'b1;\n        end\n"),
    ],

    # slice default draw on the bench of 4e99dd3, 22: bit 0 of a constant inverted under carve_start in
    # the logic of g_lane[1].u_voxel_update.column_release
    "release_start": [
        ("rtl/slice/fsc_voxel_update.v",
         "      column_release <= 1'b0;\n    end else begin\n",
         "      column_release <= lane == 1'b1;\n    end else begin\n"),
    ],

    # slice run S8, 100: reset_q stuck at 0 for the reset of g_lane[1].u_project.valid
    "project_valid": [
        ("rtl/slice/fsc_project.v",
         "  input  wire                 clk,\n",
         "  input  wire                 clk,\n"
         "  input  wire                 mutate,\n"),
        ("rtl/slice/fsc_project.v",
         "    if (rst)\n      valid <= {LATENCY{1'b0}};",
         "    if (rst & ~mutate)\n      valid <= {LATENCY{1'b0}};"),
        ("rtl/slice/fsc_slice.v",
         "        .TAG_WIDTH (1)) u_project (\n        .clk        (clk),\n",
         "        .TAG_WIDTH (1)) u_project (\n        .clk        (clk),\n"
         "        .mutate     (b == 1),\n"),
    ],

    # slice run S8, 108: carve_start stuck at 0 in the logic of g_lane[0].u_step.base_ready
    "base_ready": [
        ("rtl/slice/fsc_lane_step.v",
         "      next_column <= 9'd0;\n      step        <= 3'd0;\n      base_ready  <= 1'b0;\n",
         "      next_column <= 9'd0;\n      step        <= 3'd0;\n"
         "      if (lane)\n"
         "        base_ready <= 1'b0;\n"
         "      else if (load_column)\n"
         "        base_ready <= 1'b0;\n"
         "      else if (engine_run & last_step)\n"
         "        base_ready <= 1'b1;\n"),
    ],

    # top run T11, 31: bit 6 of the select offset inverted in u_slice7.u_gather.g_lane[0].depth
    "depth_select": [
        ("rtl/slice/fsc_gather.v",
         "  input  wire         clk,\n",
         "  input  wire         clk,\n"
         "  input  wire [2:0]   slice_id,\n"),
        ("rtl/slice/fsc_gather.v",
         "      wire [15:0] depth = word[16*s2_slot +: 16];",
         "      wire [15:0] depth = slice_id == 3'd7 && b == 0 ? word[$signed({1'b1, s2_slot, 4'b0000}) +: 16]\n"
         "                                                     : word[16*s2_slot +: 16];"),
        ("rtl/slice/fsc_slice.v",
         "    .POINTER_WIDTH (POINTER_WIDTH)) u_gather (\n    .clk                 (clk),\n",
         "    .POINTER_WIDTH (POINTER_WIDTH)) u_gather (\n    .clk                 (clk),\n"
         "    .slice_id            (slice_id),\n"),
    ],

    # top run T11, 92: rst stuck at 0 for the reset of u_up_stage0.valid
    "up_stage_valid": [
        ("rtl/top/fsc_up_stage.v",
         "  input  wire         clk,\n",
         "  input  wire         clk,\n"
         "  input  wire         mutate,\n"),
        ("rtl/top/fsc_up_stage.v",
         "    if (rst)\n      valid <= 1'b0;",
         "    if (rst & ~mutate)\n      valid <= 1'b0;"),
    ] + [
        ("rtl/top/fsc_top.v",
         "  fsc_up_stage u_up_stage%d (\n    .clk         (clk),\n" % stage,
         "  fsc_up_stage u_up_stage%d (\n    .clk         (clk),\n    .mutate      (1'b%d),\n"
         % (stage, stage == 0))
        for stage in range(8)
    ],

    # top run T11, 96: event_valid stuck at 1 in the enable of u_slice1.g_lane[0] byte 12
    "byte_enable": [
        ("rtl/slice/fsc_voxel_update.v",
         "        .enable    (event_valid & (first | z == i)),",
         "        .enable    ((event_valid | (i == 12 && slice_id == 3'd1 && lane == 1'b0))\n"
         "                    & (first | z == i)),"),
    ],

    # slice run with seed 7, 12: u_frame_write.write_data[45] stuck at 0 at the flop's output
    "beat_bit": [
        ("rtl/slice/fsc_frame_write.v",
         "  output reg  [63:0] write_data);",
         "  output wire [63:0] write_data);\n\n  reg [63:0] write_word;\n"
         "  assign write_data = write_word & ~(64'd1 << 45);"),
        ("rtl/slice/fsc_frame_write.v",
         "    write_data <= beat_data;",
         "    write_word <= beat_data;"),
    ],

    # slice run with seed 7, 94: 'cmd_addr[1:0] == i' stuck at 1 in config_load[3]
    "config_load": [
        ("rtl/slice/fsc_slice_control.v",
         "cmd_op == OP_CFG & cmd_addr[1:0] == i;",
         "cmd_op == OP_CFG & (cmd_addr[1:0] == i | i == 3);"),
    ],

    # top run with seed 7, 1: bit 31 of the next u_sum stuck at 0 in u_slice6.g_lane[1].u_step
    "u_sum_sign": [
        ("rtl/slice/fsc_lane_step.v",
         "      u_sum <= u_base;",
         "      u_sum <= u_base & {~(slice_id == 3'd6 && lane == 1'b1), 31'h7FFF_FFFF};"),
        ("rtl/slice/fsc_lane_step.v",
         "      u_sum <= u_sum + matrix_u[95:64];",
         "      u_sum <= (u_sum + matrix_u[95:64]) & {~(slice_id == 3'd6 && lane == 1'b1), 31'h7FFF_FFFF};"),
    ],

    # top run with seed 7, 7: in_w_sum[25] stuck at 0 in the range test of u_slice6.g_lane[0].u_project
    "w_range": [
        ("rtl/slice/fsc_project.v",
         "  input  wire                 clk,\n",
         "  input  wire                 clk,\n"
         "  input  wire                 mutate,\n"),
        ("rtl/slice/fsc_project.v",
         "~|in_w_sum[30:22]",
         "~|(in_w_sum[30:22] & {5'h1F, ~mutate, 3'h7})"),
        ("rtl/slice/fsc_slice.v",
         "        .TAG_WIDTH (1)) u_project (\n        .clk        (clk),\n",
         "        .TAG_WIDTH (1)) u_project (\n        .clk        (clk),\n"
         "        .mutate     (slice_id == 3'd6 && b == 0),\n"),
    ],

    # top run with seed 7, 30: u_slice0.g_lane[1].u_project.s5_u_low[11] stuck at 1 at the flop's output
    "u_low": [
        ("rtl/slice/fsc_project.v",
         "  input  wire                 clk,\n",
         "  input  wire                 clk,\n"
         "  input  wire                 mutate,\n"),
        ("rtl/slice/fsc_project.v",
         "{8'd0, s5_u_low}",
         "{8'd0, s5_u_low | {24'd0, mutate, 11'd0}}"),
        ("rtl/slice/fsc_slice.v",
         "        .TAG_WIDTH (1)) u_project (\n        .clk        (clk),\n",
         "        .TAG_WIDTH (1)) u_project (\n        .clk        (clk),\n"
         "        .mutate     (slice_id == 3'd0 && b == 1),\n"),
    ],

    # top run with seed 7, 91: bit 4 of the next stamp stuck at 1 in u_slice2.u_gather
    "stamp_next": [
        ("rtl/slice/fsc_gather.v",
         "  input  wire         clk,\n",
         "  input  wire         clk,\n"
         "  input  wire [2:0]   slice_id,\n"),
        ("rtl/slice/fsc_gather.v",
         "      stamp <= stamp + 7'd1;",
         "      stamp <= (stamp + 7'd1) | {2'd0, slice_id == 3'd2, 4'd0};"),
        ("rtl/slice/fsc_slice.v",
         "    .POINTER_WIDTH (POINTER_WIDTH)) u_gather (\n    .clk                 (clk),\n",
         "    .POINTER_WIDTH (POINTER_WIDTH)) u_gather (\n    .clk                 (clk),\n"
         "    .slice_id            (slice_id),\n"),
    ],

    # top run with seed 7, 101: u_slice1.u_gather.stamp[4] stuck at 0 at the flop's output
    "stamp_bit": [
        ("rtl/slice/fsc_gather.v",
         "  input  wire         clk,\n",
         "  input  wire         clk,\n"
         "  input  wire [2:0]   slice_id,\n"),
        ("rtl/slice/fsc_gather.v",
         "  reg [6:0] stamp;\n",
         "  reg  [6:0] stamp_q;\n"
         "  wire [6:0] stamp = stamp_q & ~{2'd0, slice_id == 3'd1, 4'd0};\n"),
        ("rtl/slice/fsc_gather.v",
         "      stamp <= 7'd0;\n    else\n      stamp <= stamp + 7'd1;",
         "      stamp_q <= 7'd0;\n    else\n      stamp_q <= stamp + 7'd1;"),
        ("rtl/slice/fsc_slice.v",
         "    .POINTER_WIDTH (POINTER_WIDTH)) u_gather (\n    .clk                 (clk),\n",
         "    .POINTER_WIDTH (POINTER_WIDTH)) u_gather (\n    .clk                 (clk),\n"
         "    .slice_id            (slice_id),\n"),
    ],

    # control for the clear: even addresses twice and odd ones never, in the same 256 cycles
    "clear_twice": [
        ("rtl/slice/fsc_slice_control.v",
         "  output reg  [7:0]   clear_address,",
         "  output wire [7:0]   clear_address,"),
        ("rtl/slice/fsc_slice_control.v",
         "  // clear after reset\n",
         "  // clear after reset\n"
         "  reg [7:0] clear_count;\n"
         "  assign clear_address = clear_count & 8'hFE;\n\n"),
        ("rtl/slice/fsc_slice_control.v",
         "      clear_address <= 8'd0;",
         "      clear_count   <= 8'd0;"),
        ("rtl/slice/fsc_slice_control.v",
         "      clear_address <= clear_address + 8'd1;\n      if (clear_address == 8'd255) begin",
         "      clear_count   <= clear_count + 8'd1;\n      if (clear_count == 8'd255) begin"),
    ],

    # control for the clear: lane 0 clears its bank with its column word in place of zeros
    "clear_data": [
        ("rtl/slice/fsc_voxel_update.v",
         "    if (clear_active) begin\n      bank_address = clear_address;\n",
         "    if (clear_active) begin\n      bank_address = clear_address;\n"
         "      if (lane == 1'b0)\n        bank_write_data = word;\n"),
    ],

    # control for the up chain: stage 0 drops the words that it takes from slice 0
    "up_stage_drop": [
        ("rtl/top/fsc_up_stage.v",
         "  input  wire         clk,\n",
         "  input  wire         clk,\n"
         "  input  wire         mutate,\n"),
        ("rtl/top/fsc_up_stage.v",
         "      valid <= next_valid | slice_valid;",
         "      valid <= next_valid | slice_valid & ~mutate;"),
    ] + [
        ("rtl/top/fsc_top.v",
         "  fsc_up_stage u_up_stage%d (\n    .clk         (clk),\n" % stage,
         "  fsc_up_stage u_up_stage%d (\n    .clk         (clk),\n    .mutate      (1'b%d),\n"
         % (stage, stage == 0))
        for stage in range(8)
    ],

    # control for the gather: lane 1 of slice 3 never reports a miss
    "event_miss": [
        ("rtl/slice/fsc_gather.v",
         "  input  wire         clk,\n",
         "  input  wire         clk,\n"
         "  input  wire [2:0]   slice_id,\n"),
        ("rtl/slice/fsc_gather.v",
         "          event_miss[b]  <= s2_valid & measured & miss;",
         "          event_miss[b]  <= s2_valid & measured & miss & ~(slice_id == 3'd3 && b == 1);"),
        ("rtl/slice/fsc_slice.v",
         "    .POINTER_WIDTH (POINTER_WIDTH)) u_gather (\n    .clk                 (clk),\n",
         "    .POINTER_WIDTH (POINTER_WIDTH)) u_gather (\n    .clk                 (clk),\n"
         "    .slice_id            (slice_id),\n"),
    ],

    # top run with seed 7, 110: carve_valid inverted in the load of u_command_launch.dn_cmd_data
    "command_data": [
        ("rtl/top/fsc_command_launch.v",
         "      dn_cmd_data  <= 128'd0;\n    end\n  end\n",
         "    end\n    if (!scroll_valid && !setup_valid && !carve_valid)\n      dn_cmd_data <= 128'd0;\n  end\n"),
    ],
}


def write_copy(root, name, out):
    source = root / "rtl"
    target = out / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    for path, old, new in MUTANTS[name]:
        file = out / path
        text = file.read_text()
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutants.py: {name}: {count} matches in {path} for {old.splitlines()[0]!r}")
        file.write_text(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", nargs="?", choices=sorted(MUTANTS))
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()
    if args.list:
        print(" ".join(MUTANTS))
        return
    if not args.name or not args.out:
        parser.error("a mutant name and --out are needed")
    root = pathlib.Path(__file__).resolve().parent.parent
    write_copy(root, args.name, args.out)


if __name__ == "__main__":
    main()
