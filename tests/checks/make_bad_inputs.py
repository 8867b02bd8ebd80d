#!/usr/bin/env python3
"""Writes the small faulty netlists on which each of the layout checks must fail."""

import os

PORTS = """  input clk;
  input rst_n;
  input tuner_bclk;
  input tuner_a_ws;
  input tuner_a_i;
  input tuner_a_q;
  input tuner_b_ws;
  input tuner_b_i;
  input tuner_b_q;
  input spi_sclk;
  input spi_cs_n;
  input spi_mosi;
  input test_mode;
  input scan_en;
  input bist_en;
  input [5:0] scan_in;
  output spi_miso;
  output bist_done;
  output bist_fail;
  output sb_clk;
  output [15:0] sb_data;
  output sb_valid;
  output sb_sym_start;
  output [5:0] scan_out;
"""
NAMES = ("clk, rst_n, tuner_bclk, tuner_a_ws, tuner_a_i, tuner_a_q, tuner_b_ws, tuner_b_i, tuner_b_q, spi_sclk, "
         "spi_cs_n,\n  spi_mosi, test_mode, scan_en, bist_en, scan_in, spi_miso, bist_done, bist_fail, sb_clk, sb_data, "
         "sb_valid,\n  sb_sym_start, scan_out")


def module(note, body):
    return f"// {note}\nmodule iboc_chip ({NAMES});\n{PORTS}\n{body}endmodule\n"


def scan_broken():
    # chain 4 skips its middle flop, so it is one bit shorter than listed
    lines = ["  wire [5:0] q0;", "  wire [5:0] q1;", "  wire [5:0] q2;", ""]
    for chain in range(6):
        link = f"q0[{chain}]" if chain == 4 else f"q1[{chain}]"
        for name, scan, out in (("first", f"scan_in[{chain}]", "q0"), ("middle", f"q0[{chain}]", "q1"),
                                ("last", link, "q2")):
            lines.append(f"  sg13g2_sdfrbpq_1 {name}_{chain} (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD({scan}), "
                         f".SCE(scan_en), .Q({out}[{chain}]));")
    lines += ["", "  assign scan_out = q2;", "  assign spi_miso = 1'b0;", "  assign bist_done = 1'b0;",
              "  assign bist_fail = 1'b0;", "  assign sb_clk = 1'b0;", "  assign sb_data = 16'b0;",
              "  assign sb_valid = 1'b0;", "  assign sb_sym_start = 1'b0;"]
    chains = []
    for chain in range(6):
        chains.append(f"chain {chain} length 3")
        chains += [f"chain {chain} flop {name}_{chain}" for name in ("first", "middle", "last")]
    return module("six chains of three scan flops, chain 4 one flop short", "\n".join(lines) + "\n"), chains


def x_output():
    lines = ["  wire held;", "  wire high;", "  wire [6:0] reset_q;", "",
             "  sg13g2_tiehi tie (.L_HI(high));",
             "  sg13g2_dfrbpq_1 unreset (.CLK(clk), .RESET_B(high), .D(held), .Q(held));"]
    lines += [f"  sg13g2_dfrbpq_1 reset_{i} (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .Q(reset_q[{i}]));" for i in range(7)]
    lines += ["", "  assign sb_valid = held;", "  assign sb_sym_start = reset_q[0];", "  assign sb_clk = reset_q[1];",
              "  assign spi_miso = reset_q[2];", "  assign bist_done = reset_q[3];", "  assign bist_fail = reset_q[4];",
              "  assign scan_out = {6{reset_q[5]}};", "  assign sb_data = {16{reset_q[6]}};"]
    return module("sb_valid comes from a flop that no reset reaches", "\n".join(lines) + "\n")


def bad_timing():
    lines = ["  wire launch_q;", "  wire capture_q;", "  wire divide_q;", "  wire divide_d;", "  wire [200:0] chain;",
             "  wire [40:0] late_clock;", "  wire gated_clock;", "",
             "  sg13g2_inv_1 divide_inv (.A(divide_q), .Y(divide_d));",
             "  sg13g2_dfrbpq_1 divide (.CLK(clk), .RESET_B(rst_n), .D(divide_d), .Q(divide_q));",
             "  assign sb_clk = divide_q;", "",
             "  sg13g2_dfrbpq_1 launch (.CLK(clk), .RESET_B(rst_n), .D(capture_q), .Q(launch_q));",
             "  assign chain[0] = launch_q;"]
    lines += [f"  sg13g2_inv_1 slow_{i} (.A(chain[{i}]), .Y(chain[{i + 1}]));" for i in range(200)]
    lines += ["  sg13g2_dfrbpq_1 capture (.CLK(clk), .RESET_B(rst_n), .D(chain[200]), .Q(capture_q));", "",
              "  assign late_clock[0] = clk;"]
    lines += [f"  sg13g2_buf_1 late_{i} (.A(late_clock[{i}]), .X(late_clock[{i + 1}]));" for i in range(40)]
    lines += ["  sg13g2_slgcp_1 late_gate (.CLK(late_clock[40]), .GATE(1'b0), .SCE(scan_en), .GCLK(gated_clock));"]
    lines += ["  sg13g2_dfrbpq_1 done_flop (.CLK(late_clock[40]), .RESET_B(rst_n), .D(scan_in[0]), .Q(bist_done));",
              "  sg13g2_dfrbpq_1 fail_flop (.CLK(clk), .RESET_B(rst_n), .D(scan_in[1]), .Q(bist_fail));", "",
              "  assign spi_miso = 1'b0;", "  assign sb_data = 16'b0;", "  assign sb_valid = 1'b0;",
              "  assign sb_sym_start = 1'b0;", "  assign scan_out = 6'b0;"]
    return module("a 200-inverter path between clk flops misses setup, and the bist_done flop and a clock gate whose "
                  "test enable then misses hold in shift are clocked 40 buffers late",
                  "\n".join(lines) + "\n")


def frame_clear_race():
    lines = ["  wire divide_q;", "  wire divide_d;", "  wire spi_clock;", "  wire frame_clear;", "  wire frame_clear_n;",
             "  wire [4:0] mosi_late;", "  wire [4:0] frame_q;", "  wire [40:0] late_clock;", "",
             "  sg13g2_inv_1 divide_inv (.A(divide_q), .Y(divide_d));",
             "  sg13g2_dfrbpq_1 divide (.CLK(clk), .RESET_B(rst_n), .D(divide_d), .Q(divide_q));",
             "  assign sb_clk = divide_q;", "",
             "  sg13g2_mux2_2 spi_clock_mux (.A0(spi_sclk), .A1(clk), .S(test_mode), .X(spi_clock));",
             "  sg13g2_inv_1 frame_clear_inv (.A(spi_cs_n), .Y(frame_clear));",
             "  sg13g2_buf_1 frame_clear_buffer (.A(frame_clear), .X(frame_clear_n));", "",
             "  assign mosi_late[0] = spi_mosi;"]
    lines += [f"  sg13g2_buf_1 mosi_{i} (.A(mosi_late[{i}]), .X(mosi_late[{i + 1}]));" for i in range(4)]
    frame = ("bit_count[0]", "frame_done", "shift[0]", "read_frame", "frame_addr[0]")
    holding = ("rd_addr[0]", "wr_toggle", "wr_data[0]", "rd_toggle", "wr_addr[0]")
    for index, name in enumerate(frame):
        lines.append(f"  sg13g2_dfrbpq_1 \\u_core.u_spi_slave.{name}$_DFFE_PN0P_  (.CLK(spi_clock), "
                     f".RESET_B(frame_clear_n), .D(mosi_late[4]), .Q(frame_q[{index}]));")
    lines += ["", "  assign late_clock[0] = spi_clock;"]
    lines += [f"  sg13g2_buf_1 late_{i} (.A(late_clock[{i}]), .X(late_clock[{i + 1}]));" for i in range(40)]
    for index, name in enumerate(holding):
        lines.append(f"  sg13g2_dfrbpq_1 \\u_core.u_spi_slave.{name}$_DFFE_PN0P_  (.CLK(late_clock[40]), .RESET_B(rst_n), "
                     f".D(frame_q[{index}]), .Q());")
    lines += ["", "  assign spi_miso = 1'b0;", "  assign bist_done = 1'b0;", "  assign bist_fail = 1'b0;",
              "  assign sb_data = 16'b0;", "  assign sb_valid = 1'b0;", "  assign sb_sym_start = 1'b0;",
              "  assign scan_out = 6'b0;"]
    return module("spi_cs_n clears the spi frame flops directly, and the holding flops that they feed are clocked 40 "
                  "buffers late, so the clear reaches them inside their hold time; spi_mosi is delayed to meet its own hold",
                  "\n".join(lines) + "\n")


# for the netlists above, which have no wires to extract: the timer wants one net, and spi_cs_n is in all of them
NO_PARASITICS = """*SPEF "IEEE 1481-1998"
*DESIGN "iboc_chip"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET spi_cs_n 0.001
*CONN
*P spi_cs_n I
*CAP
1 spi_cs_n 0.001
*END
"""


def main():
    folder = os.path.dirname(os.path.abspath(__file__))
    netlist, chains = scan_broken()
    files = {"scan_broken.v": netlist, "scan_broken_chains.txt": "\n".join(chains) + "\n",
             "x_output.v": x_output(), "bad_timing.v": bad_timing(),
             "frame_clear_race.v": frame_clear_race(), "no_parasitics.spef": NO_PARASITICS}
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
