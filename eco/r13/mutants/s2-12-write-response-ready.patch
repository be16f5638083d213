Seed 2, mutant 12: BREADY follows the core reset alone
unit: hdr_recon
reset: {rst_n: 0, ctrl_rst_n: 0}
constants: {scan_en: 0, test_mode: 0}

--- a/rtl/hdr_recon.sv
+++ b/rtl/hdr_recon.sv
@@ -410,7 +410,7 @@
   assign m_axi_rready  = fetch_rready && !core_rst;
   assign m_axi_awvalid = fetch_awvalid && !core_rst;
   assign m_axi_wvalid  = fetch_wvalid && !core_rst;
-  assign m_axi_bready  = fetch_bready && !core_rst;
+  assign m_axi_bready  = 1'b1 && !core_rst;
 
   // ====================================================================
   // Raw beat fan-out
