# ============================================================================
# tamega_alf_shared.toml  Sign-off settings that every configuration shares
# ============================================================================

# Included by the 1.125 GHz block's configuration, the 1.2 GHz grade's and
# the compact derivative's: the same RTL, macros, scan, power feed,
# crossings and coverage exclusions, so that a change here reaches all.

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# ----------------------------------------------------------------------------
# Power grid feed
# ----------------------------------------------------------------------------

# Assumption until integration gives the SoC's bump map: each rail is fed on
# its M9 strap nearest each point of a 50 um grid (25, 75, 125 and 175 um
# east by 25, 75 and 125 um north). The SRAM powers are the limits' own.
# The derivative's die holds the same points, and its M9 straps stand where
# the block's do, so the rule gives it the same feed.
[power]
sources.VDD = [
  ["M9",  30.08, 25.0], ["M9",  30.08, 75.0], ["M9",  30.08, 125.0],
  ["M9",  73.28, 25.0], ["M9",  73.28, 75.0], ["M9",  73.28, 125.0],
  ["M9", 127.28, 25.0], ["M9", 127.28, 75.0], ["M9", 127.28, 125.0],
  ["M9", 170.48, 25.0], ["M9", 170.48, 75.0], ["M9", 170.48, 125.0],
]
sources.VSS = [
  ["M9",  24.68, 25.0], ["M9",  24.68, 75.0], ["M9",  24.68, 125.0],
  ["M9",  78.68, 25.0], ["M9",  78.68, 75.0], ["M9",  78.68, 125.0],
  ["M9", 121.88, 25.0], ["M9", 121.88, 75.0], ["M9", 121.88, 125.0],
  ["M9", 175.88, 25.0], ["M9", 175.88, 75.0], ["M9", 175.88, 125.0],
]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Resets: each raw reset reaches only the first stages of its two-stage
# synchronizers, in functional mode and in shift mode, whose capture cycles
# between the shifts run the functional paths.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "shift"]
reason = "rst_n is asserted asynchronously and released through u_core_reset.u_rst_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func", "shift"]
reason = "ring_rst_n is released through u_ring_reset.u_ring_rst_sync on ring_clk and u_cfg_sync.u_ring_rst_sync on clk"

# Functional and ring inputs in shift mode: the tester holds them still
# during shift and capture, and the constraints bound them by one shift
# period, so the crossing search takes them as asynchronous there.
[[crossing]]
scheme = "static"
from   = ["smp_valid", "smp_data", "res_ready", "ring_si", "ring_shift", "ring_update"]
modes  = ["shift"]
reason = "held still by the tester during shift and capture; bounded by one shift period"

# Configuration handshake, ring to core: the request and the acknowledge
# cross through two-stage synchronizers, and the transfer register is held
# while the request is high and captured by a gate that the synchronized
# request opens.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.request"]
reason = "configuration request, ring_clk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.acknowledge", "u_cfg_sync.cfg_loaded"]
reason = "configuration acknowledge and loaded flag, clk to ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.transfer"]
reason = "transfer register held while the request stands, captured after the synchronized request"

# Status handshake, core to ring: the ring requests, the core loads the hold
# register and acknowledges, and the ring copies the hold when the
# synchronized acknowledge arrives.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.status_request"]
reason = "status request, ring_clk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.status_acknowledge"]
reason = "status acknowledge, clk to ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.status_hold"]
reason = "status hold register loaded only with the acknowledge's rise and copied no earlier than the third ring_clk edge after it, after either reset too"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "solver"
text   = ["if (group_count != 5'd1) begin"]
reason = "a left or right pair cost follows only a merge that leaves a neighbour group, so at least two groups remain, and a merge from region 0 to the end leaves exactly one"

[[coverage.exclude]]
module = "solver"
text   = ["end else if (!esao_busy) begin"]
reason = "the ESAO clear pass ends before any picture can begin, so it never runs when an aborted picture has waited its eight cycles"

[[coverage.exclude]]
module = "solver_fit"
text   = ["end else if (round_valid) begin"]
reason = "the tap register clock is gated by the reset, the singular stop and round_valid, so the hold arm never runs with scan_en at 0"

[[coverage.exclude]]
module = "win_fetch"
text   = ["4'd8: words_last", "4'd10: words_last", "4'd12: words_last", "4'd14: words_last"]
reason = "a luma frame width of 8 to 64 gives an odd width code and a chroma width of 4 to 32 a code of 7 or less, so the even codes above 7 never occur"
