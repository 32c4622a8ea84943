# Modes, crossings and test logic of rxdsp

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_shift.sdc"]

# Resets

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Asynchronous reset pins. Each one asserts at once and is released through its own two-flop reset synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_dsp_reset_sync.stage2*", "u_cfg_reset_sync.stage2*"]
reason = "Each domain sees the other's released reset through a two-flop synchronizer and uses it as a synchronous clear of its own half of every handshake."

# Handshakes between cfg_clk and dsp_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_bundle_toggle*", "u_cfg_cdc.cfg_rb_toggle*"]
reason = "Request toggles of the control bundle and of the coefficient readback, one bit each."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.dsp_bundle_toggle*", "u_cfg_cdc.dsp_rb_toggle*"]
reason = "Acknowledge toggles of the control bundle and of the coefficient readback, one bit each."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_bundle_hold*"]
reason = "The control bundle is held from the request toggle until its acknowledge returns. The DSP side loads it only once the synchronized toggle has passed two more registers."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_rb_word_hold*"]
reason = "The readback address is held while a read is pending. The DSP side takes it only after the synchronized request toggle."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.dsp_rb_hold*"]
reason = "The readback value is held from the answer until the next request. The cfg side takes it only after the synchronized acknowledge toggle."

# Status

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.dsp_event_toggle*"]
reason = "One toggle per status event, each state held for eight dsp_clk cycles so that every change is seen by the cfg side."

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.ready*", "u_tx_fifo.primed*"]
reason = "Slow status levels, read by software."

# Unread register port bits

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]",
         "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
         "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
         "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "Register accesses are word aligned, so the two low address bits are ignored, and no writable register has a field above bit 15."

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched in layout after the first global placement. The RTL leaves scan_in unread and ties scan_out low, and scan_en low keeps every scan flop on its functional input."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latch where a scan chain passes from the cfg_clk tree to the dsp_clk tree. It is open while cfg_clk is low and holds the last cfg_clk flop's bit for the first dsp_clk flop after it, so clock skew between the trees cannot make the shift lose or repeat a bit."
