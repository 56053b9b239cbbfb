# Caph-FXS sign-off settings that every release shares

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Port drivers and loads: a kit buffer of drive 4 and a short wire to the
# neighbouring block's input
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# hresetn is the AHB-Lite bus reset. Its release is synchronous to hclk, so it
# takes the specification's AHB input budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.8]

# Scan ports are timed against scan_clk only in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Unused ports

[[allow]]
what = "constant_output"
names = ["scan_out[28]", "scan_out[29]", "scan_out[30]", "scan_out[31]"]
reason = "the 28 scan chains end on scan_out[0] to scan_out[27], and the four spare chain outputs of the 32 at the top are tied low"

[[allow]]
what = "unread_input"
names = ["scan_in[28]", "scan_in[29]", "scan_in[30]", "scan_in[31]"]
reason = "the 28 scan chains start at scan_in[0] to scan_in[27], and the four spare chain inputs of the 32 at the top are left unconnected"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "an AHB-Lite slave starts a transfer on NONSEQ or SEQ, which both have HTRANS[1] high, and treats IDLE and BUSY alike as no transfer, so HTRANS[0] is not needed"

# Capture mode

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["core_rst_n", "phy_rst_n", "hresetn"]
reason = "in test mode each reset port drives its domain's reset directly through the bypass muxes of rst_sync and the reset unit, and the tester holds every reset port steady around the capture pulses"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_resets.h_run", "u_regs.phy_allow"]
to = ["u_resets.u_phy_sync.stage", "u_resets.phy_pipe"]
reason = "test_mode is high in capture and masks both registers out of the PHY domain's reset input (phy_rst_n AND (test_mode OR h_run AND phy_allow)), so the PHY reset follows phy_rst_n alone, which the tester holds around the capture"

[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["ahb_sel", "ahb_addr", "ahb_trans", "ahb_write", "ahb_size", "ahb_wdata", "ahb_ready"]
reason = "the AHB inputs have no budget in the test modes and are held steady through each capture, so the registers that scan_clk clocks there read constants"

[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["u_regs.auto_fail_q", "u_regs.force_fail_q", "u_regs.in_service_q", "u_regs.group_id_q", "u_regs.inst_id_q", "u_regs.phy_map_q"]
reason = "a capture pattern pulses one domain only and the tester holds scan_clk low while an OCC pulses, so these registers keep their shifted-in values while the PHY domain captures"

# Reset synchronizers

# The output of the pointer reset's rst_sync clears these two flags, so the
# check takes each flag for the first stage of a reset chain.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "phy_rst_n", "u_resets.h_run"]
to = ["u_resets.core_applied", "u_resets.phy_applied"]
reason = "the pointer reset's rst_sync clears each flag asynchronously and releases it on an edge of the flag's own clock, and the other side reads the flag only through a sync_bit"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "phy_rst_n"]
reason = "each domain reset port is asserted asynchronously and released through an rst_sync on every clock that uses it, and the row-buffer pointer reset takes the AND of core_rst_n and phy_rst_n ahead of its own two rst_sync"

# hresetn is an AHB input of the hclk domain. It reaches the other domains only
# through these two registers.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_resets.h_run", "u_regs.phy_allow"]
reason = "hresetn resets the core and PHY domains and the row-buffer pointers through the hclk register h_run, and the PHY domain is also held by phy_allow until no static configuration write is pending; each is ANDed with the reset ports ahead of the rst_sync of the domain that it resets"

# Row-buffer pointers

[[crossing]]
scheme = "synchroniser"
from = ["u_row_buffer.wr_gray", "u_row_buffer.rd_gray"]
gated_by = ["u_resets.ptr_core_pipe[1]", "u_resets.ptr_phy_pipe[1]"]
reason = "eight-bit pointers, Gray coded and registered before they cross, whose synchronizers are cleared by the combined pointer reset of their own side"

# Handshake levels

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.phy_req", "u_regs.core_req", "u_regs.mask_req", "u_phy_stat.phy_ack", "u_phy_stat.phy_idle", "u_core_stat.core_ack", "u_core_stat.core_idle", "u_core_stat.mask_ack", "u_core_stat.mask_idle"]
gated_by = ["u_resets.h_run", "u_resets.h_held", "u_resets.core_pipe", "u_resets.phy_pipe"]
reason = "request, acknowledge and idle levels of the four-phase handshakes, each a single register bit; the synchronizers are cleared by their own domain's reset, which the reset unit builds from h_run and h_held in the hclk domain and from core_pipe and phy_pipe in the others"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.core_applied", "u_resets.phy_applied"]
reason = "single-bit flags that each side of the pointer reset sets once its pointers are cleared, and that stay set until the next pointer reset"

# Status bits

[[crossing]]
scheme = "synchroniser"
from = ["u_phy_stat.phy_status"]
gated_by = ["u_resets.h_run", "u_resets.h_held"]
reason = "STATUS is synchronized bit by bit, and the Caph-FXS interface (STATUS fields) states that bits changing together can be seen in different reads; the synchronizers are cleared by the hclk reset, which the reset unit builds from h_run and h_held"

# Data under a handshake

[[crossing]]
scheme = "qualified"
from = ["u_phy_stat.phy_alarm"]
gated_by = ["u_regs.u_phy_ack_sync.stage"]
reason = "the alarm word changes only when the PHY side accepts a request, and hclk takes it on the synchronized acknowledge of that request"

[[crossing]]
scheme = "qualified"
from = ["u_phy_stat.snapshot"]
gated_by = ["u_regs.u_phy_ack_sync.stage"]
reason = "the snapshot is copied only when the PHY side accepts a snapshot request, while the SNAPSHOT write stalls the bus, and hclk reads it only after the synchronized acknowledge has marked the copy valid"

[[crossing]]
scheme = "qualified"
from = ["u_core_stat.core_alarm"]
gated_by = ["u_regs.u_core_ack_sync.stage"]
reason = "the parity alarm changes only when the core side accepts a request, and hclk takes it on the synchronized acknowledge of that request"

[[crossing]]
scheme = "qualified"
from = ["u_core_stat.snapshot"]
gated_by = ["u_regs.u_core_ack_sync.stage"]
reason = "the snapshot is copied only when the core side accepts a snapshot request, while the SNAPSHOT write stalls the bus, and hclk reads it only after the synchronized acknowledge has marked the copy valid"

[[crossing]]
scheme = "qualified"
from = ["u_core_stat.mask_rdata"]
gated_by = ["u_regs.u_mask_ack_sync.stage"]
reason = "the mask read word is loaded on the edge that raises the core side's acknowledge and held until the next access ends, and hclk takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.phy_snap"]
gated_by = ["u_phy_stat.u_req_sync.stage"]
reason = "the snapshot flag is loaded with the rising request and held until the next one, and the PHY side takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_snap"]
gated_by = ["u_core_stat.u_core_req_sync.stage"]
reason = "the snapshot flag is loaded with the rising request and held until the next one, and the core side takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.mask_cal", "u_regs.mask_index", "u_regs.mask_write", "u_regs.mask_wdata"]
gated_by = ["u_core_stat.u_mask_req_sync.stage"]
reason = "the mask access fields are loaded with the rising request and held until the next one, and the core side takes them on the synchronized request"

# Configuration

[[crossing]]
scheme = "static"
from = ["u_regs.member_mode_q", "u_regs.oh_period_q", "u_regs.group_id_q", "u_regs.inst_id_q", "u_regs.phy_map_q"]
reason = "MEMBER_MODE, OH_PERIOD, GROUP_ID, INST_ID and PHY_MAP change only while the PHY logic is in reset: the register block accepts their writes only while phy_rst_n is low, resets them one hclk edge after it has dropped the PHY domain's reset input, and holds the PHY domain in reset through phy_allow until no such write is pending (Caph-FXS interface, Configuration changes)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.auto_fail_q", "u_regs.in_service_q", "u_regs.force_fail_q"]
gated_by = ["u_resets.phy_pipe"]
reason = "each fail and service control bit is an independent level that crosses through its own two-flop synchronizer in the overhead unit, which the PHY domain's reset (phy_pipe) clears"

# OCC controls

[[crossing]]
scheme = "static"
from = ["test_pulses_core", "test_pulses_phy"]
reason = "the tester sets the pulse counts of a pattern before its shift and holds them until its capture ends, and each OCC loads them only while its synchronized scan_en is high"
