# Wimborne-DPH sign-off settings of every layout

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# SRAM address and mask inputs
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAMs' Liberty sets 0.04 ns on these pins, which no cell meets; they are held to the 1.0 ns limit of the constraints instead"

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_core_in*", "scan_core_out*", "scan_pclk_in", "scan_pclk_out", "scan_fab_in", "scan_fab_out"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after the first global placement"

# scan ports outside the shift mode
[[timing.port]]
name = ["scan_core_*", "scan_pclk_*", "scan_fab_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# APB byte address
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the register file decodes word addresses, and the interface specifies bits 1:0 of apb_paddr as ignored"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "presetn"]
to = ["u_reset_sync_core.release_first_q", "u_reset_sync_core.release_second_q", "u_reset_sync_fab.release_first_q", "u_reset_sync_fab.release_second_q", "u_reset_sync_pclk.release_first_q", "u_reset_sync_pclk.release_second_q"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through each domain's two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_fab.release_second_q", "u_result_fifo.core_alive_q"]
modes = ["func"]
reason = "each side of the result FIFO sees the other side's reset state through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable_q", "u_core_control.core_active_q", "u_core_control.request_q", "u_regs.event_acknowledge_q", "u_result_fifo.abandon_request_q", "u_regs.abandon_acknowledge_q", "u_result_fifo.fab_active_q", "u_result_fifo.read_gray_q", "u_result_fifo.write_gray_q"]
reason = "the enable and core-active levels, the request and acknowledge of the two four-phase event handshakes, the FIFO's read-active bit and its Gray pointers, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.window_length_q", "u_regs.presum_16_q", "u_regs.gen_coeff[*].coeff_q"]
reason = "the configuration is static while ENABLE is set, except that presetn returns it to its reset values and clears ENABLE with it; the clk_core copies load only after the synchronised enable has risen, and the run enable rises only if the synchronised enable stays high for four edges after the last load edge, which the cleared ENABLE reaches within three, so no run starts on a copy that a presetn reached during its capture"

[[crossing]]
scheme = "qualified"
from = ["u_regs.dc_exclude_q"]
reason = "PEAK_CONTROL is configuration, loaded with the coefficient copies: static while ENABLE is set except under presetn, which clears ENABLE with it, and the run enable rises only if the synchronised enable stays high for four edges after the last load edge, so no run starts on a copy that a presetn reached during its capture"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.counts_q"]
reason = "the event counts are static while the event request is high, and the register file takes them after its synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.storage"]
reason = "a FIFO word is written before its write pointer moves, and is read only once the Gray write pointer has passed its synchroniser"

# registers that synthesis restructured
[[retimed]]
registers = ["u_fft.u_stage1.delay_valid", "u_fft.u_stage1.out_valid"]
reason = "synthesis simplifies the first FFT stage's valid bits with an invariant that holds from reset; the equivalence checker proves the netlist equal to the RTL"
