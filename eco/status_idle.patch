diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-23 05:04:58.966759682 +0000
+++ b/doc/interface.rst	2026-12-23 05:05:01.116371446 +0000
@@ -184,7 +184,7 @@
      - STATUS
      - R, W1C
      - 0x0000
-     - Bit 0 timing_lost (sticky, write 1 to clear): the front end restarted its positions, after rst_n, after the release of core_reset or tuner_reset, after a BIST run, or at a broken pair. Bit 1 busy (initialization or processing in progress). Bit 2 bist_done. Bit 3 bist_fail. Bit 4 skipped (sticky, write 1 to clear): a symbol was skipped for a window move. Bit 5 clipped (sticky, write 1 to clear): branch A wrote to the soft-bit buffer a soft bit of a subcarrier that is not erased and that the weighting limited to the METRIC_WIDTH range; erased subcarriers, the zero words of a skipped symbol, branch B's soft bits and the branch sums never set it (Huangshan-IBOC specification, Limit flag). A limit in the cycle of the clearing write wins. Only rst_n and the write clear it: core_reset, tuner_reset, a BIST run and a window move keep it.
+     - Bit 0 timing_lost (sticky, write 1 to clear): the front end restarted its positions, after rst_n, after the release of core_reset or tuner_reset, after a BIST run, or at a broken pair. Bit 1 idle (neither initialization nor processing in progress). Bit 2 bist_done. Bit 3 bist_fail. Bit 4 skipped (sticky, write 1 to clear): a symbol was skipped for a window move. Bit 5 clipped (sticky, write 1 to clear): branch A wrote to the soft-bit buffer a soft bit of a subcarrier that is not erased and that the weighting limited to the METRIC_WIDTH range; erased subcarriers, the zero words of a skipped symbol, branch B's soft bits and the branch sums never set it (Huangshan-IBOC specification, Limit flag). A limit in the cycle of the clearing write wins. Only rst_n and the write clear it: core_reset, tuner_reset, a BIST run and a window move keep it.
    * - 0x11
      - BIST_MAP
      - R
diff -ru a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv	2026-12-23 05:04:58.977714918 +0000
+++ b/rtl/spi_regs.sv	2026-12-23 05:05:01.112755026 +0000
@@ -204,7 +204,7 @@
       ADDR_SPILL_GAIN: read_value = {8'd0, spill_gain};
       ADDR_SOFT_GAIN: read_value = {12'd0, soft_gain};
       ADDR_BLOCK_PHASE: read_value = {11'd0, block_phase};
-      ADDR_STATUS: read_value = {10'd0, clipped_flag, skipped_flag, bist_fail, bist_done, busy, timing_lost_flag};
+      ADDR_STATUS: read_value = {10'd0, clipped_flag, skipped_flag, bist_fail, bist_done, !busy, timing_lost_flag};
       ADDR_BIST_MAP: read_value = {2'd0, bist_map};
       ADDR_SYMBOLS: read_value = symbols;
       ADDR_DEV_A: read_value = dev_a;
diff -ru a/tb/iboc_tb.sv b/tb/iboc_tb.sv
--- a/tb/iboc_tb.sv	2026-12-23 05:04:58.988607356 +0000
+++ b/tb/iboc_tb.sv	2026-12-23 05:05:01.103919869 +0000
@@ -345,8 +345,8 @@
         spi_check(ADDR_STATUS, 16'h0004, 16'h000C, "BIST status");
         spi_check(ADDR_BIST_MAP, 16'h0000, 16'hFFFF, "BIST_MAP");
       end
-      BUSY_HIGH: spi_check(ADDR_STATUS, 16'h0002, 16'h0002, "busy during processing");
-      BUSY_LOW: spi_check(ADDR_STATUS, 16'h0000, 16'h0002, "busy after the drain");
+      BUSY_HIGH: spi_check(ADDR_STATUS, 16'h0000, 16'h0002, "idle clear during processing");
+      BUSY_LOW: spi_check(ADDR_STATUS, 16'h0002, 16'h0002, "idle set after the drain");
       CUT_FRAMES: begin
         // none of these frames may act
         u_spi.frame(1'b0, ADDR_CTRL, 16'h0001, 31, 1'b0, data);
@@ -388,7 +388,7 @@
         u_spi.write(7'h0A, 16'hFFFF, 1'b1);
         spi_check(7'h0A, 16'h0000, 16'hFFFF, "unused address after a write");
       end
-      INIT_BUSY: spi_check(ADDR_STATUS, 16'h0002, 16'h0002, "busy during the initialization");
+      INIT_BUSY: spi_check(ADDR_STATUS, 16'h0000, 16'h0002, "idle clear during the initialization");
       default: ;
     endcase
     note($sformatf("checked %s", kind.name()));
