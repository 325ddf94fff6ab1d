include = "signoff/muskie_ote.limits.toml"
design = "build/eco/design.json"
# 190,000 instances flat, so every tool gets four times its stock time-out
patience = 4

# the ECO's database, netlist and GDS; the RTL and bench are the patched copy that make eco-src
# builds under build/eco/src
[files]
synth = "build/eco/flow/synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# closed database
# The epoch check goes in on the routed database of the frozen design, so its outline, pins, ports
# and every placed instance stay as they were. Fill, which the new cells displace, is not compared.
[frozen]
start = "build/flow/final.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement"]

# new cells of the ECO, derived in the specification (Epoch check)
[[goal]]
figure = "cells_added"
max = 400

# modes, macro, scan, allowances, bumps and port budgets as in the frozen design's configuration
[[mode]]
name = "func"
sdc = ["constraints/muskie_ote.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/muskie_ote.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/ote_sram_256x128_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock gate test enables are added by the flow after synthesis"

# outputs and inputs fixed by the interface
[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp", "dram_awsize", "dram_arsize", "dram_awburst", "dram_arburst",
  "dram_awlock", "dram_arlock", "dram_awcache", "dram_arcache", "dram_awprot", "dram_arprot",
  "dram_awqos", "dram_arqos", "dram_wstrb", "dram_awaddr[0]", "dram_awaddr[1]", "dram_awaddr[2]",
  "dram_awaddr[3]", "dram_awaddr[4]", "dram_araddr[0]", "dram_araddr[1]", "dram_araddr[2]", "dram_araddr[3]",
  "dram_araddr[4]", "dram_araddr[33]", "dram_awlen[4]", "dram_awlen[5]", "dram_awlen[6]", "dram_awlen[7]",
  "dram_arlen[4]", "dram_arlen[5]", "dram_arlen[6]", "dram_arlen[7]", "dram_arid[5]"]
reason = "the CSR slave answers OKAY to every access, and the DRAM master drives fixed AXI4 size, burst, lock, cache, protection and QoS fields, all write strobes, beat-aligned addresses (bits [4:0] zero, araddr bit 33 zero), bursts of at most 16 beats and read IDs of 0 to 31 (Interface specification)"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]", "csr_awprot", "csr_arprot",
  "csr_wstrb", "dram_rid[5]", "host_wdata_last"]
reason = "the CSR slave ignores address bits [1:0], the protection fields and the write strobes; read IDs run from 0 to 31; the host port counts write beats from host_cmd_beats (Interface specification)"

# static drop at the bumps
# Each rail has a 16 um bump every 51.2 um in both directions, the first VDD bump 12.8 um from
# the core's south-west corner. The VSS bumps share the VDD bumps' columns, midway between them
# in y. Each bump feeds the M9 straps of its net that run under its pad, three points to a
# strap, as make bumps lists them.
[power]
sources.VDD = [
  ["M9", 16.160, 20.293],
  ["M9", 8.160, 20.293],
  ["M9", 16.160, 60.827],
  ["M9", 16.160, 66.160],
  ["M9", 16.160, 71.493],
  ["M9", 8.160, 60.827],
  ["M9", 8.160, 66.160],
  ["M9", 8.160, 71.493],
  ["M9", 16.160, 112.027],
  ["M9", 16.160, 117.360],
  ["M9", 16.160, 122.693],
  ["M9", 8.160, 112.027],
  ["M9", 8.160, 117.360],
  ["M9", 8.160, 122.693],
  ["M9", 16.160, 163.227],
  ["M9", 16.160, 168.560],
  ["M9", 16.160, 173.893],
  ["M9", 8.160, 163.227],
  ["M9", 8.160, 168.560],
  ["M9", 8.160, 173.893],
  ["M9", 72.160, 20.293],
  ["M9", 64.160, 20.293],
  ["M9", 72.160, 60.827],
  ["M9", 72.160, 66.160],
  ["M9", 72.160, 71.493],
  ["M9", 64.160, 60.827],
  ["M9", 64.160, 66.160],
  ["M9", 64.160, 71.493],
  ["M9", 72.160, 112.027],
  ["M9", 72.160, 117.360],
  ["M9", 72.160, 122.693],
  ["M9", 64.160, 112.027],
  ["M9", 64.160, 117.360],
  ["M9", 64.160, 122.693],
  ["M9", 72.160, 163.227],
  ["M9", 72.160, 168.560],
  ["M9", 72.160, 173.893],
  ["M9", 64.160, 163.227],
  ["M9", 64.160, 168.560],
  ["M9", 64.160, 173.893],
  ["M9", 120.160, 20.293],
  ["M9", 112.160, 20.293],
  ["M9", 120.160, 60.827],
  ["M9", 120.160, 66.160],
  ["M9", 120.160, 71.493],
  ["M9", 112.160, 60.827],
  ["M9", 112.160, 66.160],
  ["M9", 112.160, 71.493],
  ["M9", 120.160, 112.027],
  ["M9", 120.160, 117.360],
  ["M9", 120.160, 122.693],
  ["M9", 112.160, 112.027],
  ["M9", 112.160, 117.360],
  ["M9", 112.160, 122.693],
  ["M9", 120.160, 163.227],
  ["M9", 120.160, 168.560],
  ["M9", 120.160, 173.893],
  ["M9", 112.160, 163.227],
  ["M9", 112.160, 168.560],
  ["M9", 112.160, 173.893],
  ["M9", 176.160, 20.293],
  ["M9", 168.160, 20.293],
  ["M9", 176.160, 60.827],
  ["M9", 176.160, 66.160],
  ["M9", 176.160, 71.493],
  ["M9", 168.160, 60.827],
  ["M9", 168.160, 66.160],
  ["M9", 168.160, 71.493],
  ["M9", 176.160, 112.027],
  ["M9", 176.160, 117.360],
  ["M9", 176.160, 122.693],
  ["M9", 168.160, 112.027],
  ["M9", 168.160, 117.360],
  ["M9", 168.160, 122.693],
  ["M9", 176.160, 163.227],
  ["M9", 176.160, 168.560],
  ["M9", 176.160, 173.893],
  ["M9", 168.160, 163.227],
  ["M9", 168.160, 168.560],
  ["M9", 168.160, 173.893],
  ["M9", 224.160, 20.293],
  ["M9", 216.160, 20.293],
  ["M9", 224.160, 60.827],
  ["M9", 224.160, 66.160],
  ["M9", 224.160, 71.493],
  ["M9", 216.160, 60.827],
  ["M9", 216.160, 66.160],
  ["M9", 216.160, 71.493],
  ["M9", 224.160, 112.027],
  ["M9", 224.160, 117.360],
  ["M9", 224.160, 122.693],
  ["M9", 216.160, 112.027],
  ["M9", 216.160, 117.360],
  ["M9", 216.160, 122.693],
  ["M9", 224.160, 163.227],
  ["M9", 224.160, 168.560],
  ["M9", 224.160, 173.893],
  ["M9", 216.160, 163.227],
  ["M9", 216.160, 168.560],
  ["M9", 216.160, 173.893],
  ["M9", 272.160, 20.293],
  ["M9", 264.160, 20.293],
  ["M9", 272.160, 60.827],
  ["M9", 272.160, 66.160],
  ["M9", 272.160, 71.493],
  ["M9", 264.160, 60.827],
  ["M9", 264.160, 66.160],
  ["M9", 264.160, 71.493],
  ["M9", 272.160, 112.027],
  ["M9", 272.160, 117.360],
  ["M9", 272.160, 122.693],
  ["M9", 264.160, 112.027],
  ["M9", 264.160, 117.360],
  ["M9", 264.160, 122.693],
  ["M9", 272.160, 163.227],
  ["M9", 272.160, 168.560],
  ["M9", 272.160, 173.893],
  ["M9", 264.160, 163.227],
  ["M9", 264.160, 168.560],
  ["M9", 264.160, 173.893],
  ["M9", 328.160, 20.293],
  ["M9", 320.160, 20.293],
  ["M9", 328.160, 60.827],
  ["M9", 328.160, 66.160],
  ["M9", 328.160, 71.493],
  ["M9", 320.160, 60.827],
  ["M9", 320.160, 66.160],
  ["M9", 320.160, 71.493],
  ["M9", 328.160, 112.027],
  ["M9", 328.160, 117.360],
  ["M9", 328.160, 122.693],
  ["M9", 320.160, 112.027],
  ["M9", 320.160, 117.360],
  ["M9", 320.160, 122.693],
  ["M9", 328.160, 163.227],
  ["M9", 328.160, 168.560],
  ["M9", 328.160, 173.893],
  ["M9", 320.160, 163.227],
  ["M9", 320.160, 168.560],
  ["M9", 320.160, 173.893],
  ["M9", 376.160, 20.293],
  ["M9", 368.160, 20.293],
  ["M9", 376.160, 60.827],
  ["M9", 376.160, 66.160],
  ["M9", 376.160, 71.493],
  ["M9", 368.160, 60.827],
  ["M9", 368.160, 66.160],
  ["M9", 368.160, 71.493],
  ["M9", 376.160, 112.027],
  ["M9", 376.160, 117.360],
  ["M9", 376.160, 122.693],
  ["M9", 368.160, 112.027],
  ["M9", 368.160, 117.360],
  ["M9", 368.160, 122.693],
  ["M9", 376.160, 163.227],
  ["M9", 376.160, 168.560],
  ["M9", 376.160, 173.893],
  ["M9", 368.160, 163.227],
  ["M9", 368.160, 168.560],
  ["M9", 368.160, 173.893],
  ["M9", 432.160, 20.293],
  ["M9", 424.160, 20.293],
  ["M9", 432.160, 60.827],
  ["M9", 432.160, 66.160],
  ["M9", 432.160, 71.493],
  ["M9", 424.160, 60.827],
  ["M9", 424.160, 66.160],
  ["M9", 424.160, 71.493],
  ["M9", 432.160, 112.027],
  ["M9", 432.160, 117.360],
  ["M9", 432.160, 122.693],
  ["M9", 424.160, 112.027],
  ["M9", 424.160, 117.360],
  ["M9", 424.160, 122.693],
  ["M9", 432.160, 163.227],
  ["M9", 432.160, 168.560],
  ["M9", 432.160, 173.893],
  ["M9", 424.160, 163.227],
  ["M9", 424.160, 168.560],
  ["M9", 424.160, 173.893]
]
sources.VSS = [
  ["M9", 20.160, 35.227],
  ["M9", 20.160, 40.560],
  ["M9", 20.160, 45.893],
  ["M9", 12.160, 35.227],
  ["M9", 12.160, 40.560],
  ["M9", 12.160, 45.893],
  ["M9", 20.160, 86.427],
  ["M9", 20.160, 91.760],
  ["M9", 20.160, 97.093],
  ["M9", 12.160, 86.427],
  ["M9", 12.160, 91.760],
  ["M9", 12.160, 97.093],
  ["M9", 20.160, 137.627],
  ["M9", 20.160, 142.960],
  ["M9", 20.160, 148.293],
  ["M9", 12.160, 137.627],
  ["M9", 12.160, 142.960],
  ["M9", 12.160, 148.293],
  ["M9", 20.160, 188.827],
  ["M9", 20.160, 194.160],
  ["M9", 12.160, 188.827],
  ["M9", 12.160, 194.160],
  ["M9", 68.160, 35.227],
  ["M9", 68.160, 40.560],
  ["M9", 68.160, 45.893],
  ["M9", 60.160, 35.227],
  ["M9", 60.160, 40.560],
  ["M9", 60.160, 45.893],
  ["M9", 68.160, 86.427],
  ["M9", 68.160, 91.760],
  ["M9", 68.160, 97.093],
  ["M9", 60.160, 86.427],
  ["M9", 60.160, 91.760],
  ["M9", 60.160, 97.093],
  ["M9", 68.160, 137.627],
  ["M9", 68.160, 142.960],
  ["M9", 68.160, 148.293],
  ["M9", 60.160, 137.627],
  ["M9", 60.160, 142.960],
  ["M9", 60.160, 148.293],
  ["M9", 68.160, 188.827],
  ["M9", 68.160, 194.160],
  ["M9", 60.160, 188.827],
  ["M9", 60.160, 194.160],
  ["M9", 124.160, 35.227],
  ["M9", 124.160, 40.560],
  ["M9", 124.160, 45.893],
  ["M9", 116.160, 35.227],
  ["M9", 116.160, 40.560],
  ["M9", 116.160, 45.893],
  ["M9", 124.160, 86.427],
  ["M9", 124.160, 91.760],
  ["M9", 124.160, 97.093],
  ["M9", 116.160, 86.427],
  ["M9", 116.160, 91.760],
  ["M9", 116.160, 97.093],
  ["M9", 124.160, 137.627],
  ["M9", 124.160, 142.960],
  ["M9", 124.160, 148.293],
  ["M9", 116.160, 137.627],
  ["M9", 116.160, 142.960],
  ["M9", 116.160, 148.293],
  ["M9", 124.160, 188.827],
  ["M9", 124.160, 194.160],
  ["M9", 116.160, 188.827],
  ["M9", 116.160, 194.160],
  ["M9", 172.160, 35.227],
  ["M9", 172.160, 40.560],
  ["M9", 172.160, 45.893],
  ["M9", 164.160, 35.227],
  ["M9", 164.160, 40.560],
  ["M9", 164.160, 45.893],
  ["M9", 172.160, 86.427],
  ["M9", 172.160, 91.760],
  ["M9", 172.160, 97.093],
  ["M9", 164.160, 86.427],
  ["M9", 164.160, 91.760],
  ["M9", 164.160, 97.093],
  ["M9", 172.160, 137.627],
  ["M9", 172.160, 142.960],
  ["M9", 172.160, 148.293],
  ["M9", 164.160, 137.627],
  ["M9", 164.160, 142.960],
  ["M9", 164.160, 148.293],
  ["M9", 172.160, 188.827],
  ["M9", 172.160, 194.160],
  ["M9", 164.160, 188.827],
  ["M9", 164.160, 194.160],
  ["M9", 220.160, 35.227],
  ["M9", 220.160, 40.560],
  ["M9", 220.160, 45.893],
  ["M9", 212.160, 35.227],
  ["M9", 212.160, 40.560],
  ["M9", 212.160, 45.893],
  ["M9", 220.160, 86.427],
  ["M9", 220.160, 91.760],
  ["M9", 220.160, 97.093],
  ["M9", 212.160, 86.427],
  ["M9", 212.160, 91.760],
  ["M9", 212.160, 97.093],
  ["M9", 220.160, 137.627],
  ["M9", 220.160, 142.960],
  ["M9", 220.160, 148.293],
  ["M9", 212.160, 137.627],
  ["M9", 212.160, 142.960],
  ["M9", 212.160, 148.293],
  ["M9", 220.160, 188.827],
  ["M9", 220.160, 194.160],
  ["M9", 212.160, 188.827],
  ["M9", 212.160, 194.160],
  ["M9", 276.160, 35.227],
  ["M9", 276.160, 40.560],
  ["M9", 276.160, 45.893],
  ["M9", 268.160, 35.227],
  ["M9", 268.160, 40.560],
  ["M9", 268.160, 45.893],
  ["M9", 276.160, 86.427],
  ["M9", 276.160, 91.760],
  ["M9", 276.160, 97.093],
  ["M9", 268.160, 86.427],
  ["M9", 268.160, 91.760],
  ["M9", 268.160, 97.093],
  ["M9", 276.160, 137.627],
  ["M9", 276.160, 142.960],
  ["M9", 276.160, 148.293],
  ["M9", 268.160, 137.627],
  ["M9", 268.160, 142.960],
  ["M9", 268.160, 148.293],
  ["M9", 276.160, 188.827],
  ["M9", 276.160, 194.160],
  ["M9", 268.160, 188.827],
  ["M9", 268.160, 194.160],
  ["M9", 324.160, 35.227],
  ["M9", 324.160, 40.560],
  ["M9", 324.160, 45.893],
  ["M9", 316.160, 35.227],
  ["M9", 316.160, 40.560],
  ["M9", 316.160, 45.893],
  ["M9", 324.160, 86.427],
  ["M9", 324.160, 91.760],
  ["M9", 324.160, 97.093],
  ["M9", 316.160, 86.427],
  ["M9", 316.160, 91.760],
  ["M9", 316.160, 97.093],
  ["M9", 324.160, 137.627],
  ["M9", 324.160, 142.960],
  ["M9", 324.160, 148.293],
  ["M9", 316.160, 137.627],
  ["M9", 316.160, 142.960],
  ["M9", 316.160, 148.293],
  ["M9", 324.160, 188.827],
  ["M9", 324.160, 194.160],
  ["M9", 316.160, 188.827],
  ["M9", 316.160, 194.160],
  ["M9", 380.160, 35.227],
  ["M9", 380.160, 40.560],
  ["M9", 380.160, 45.893],
  ["M9", 372.160, 35.227],
  ["M9", 372.160, 40.560],
  ["M9", 372.160, 45.893],
  ["M9", 380.160, 86.427],
  ["M9", 380.160, 91.760],
  ["M9", 380.160, 97.093],
  ["M9", 372.160, 86.427],
  ["M9", 372.160, 91.760],
  ["M9", 372.160, 97.093],
  ["M9", 380.160, 137.627],
  ["M9", 380.160, 142.960],
  ["M9", 380.160, 148.293],
  ["M9", 372.160, 137.627],
  ["M9", 372.160, 142.960],
  ["M9", 372.160, 148.293],
  ["M9", 380.160, 188.827],
  ["M9", 380.160, 194.160],
  ["M9", 372.160, 188.827],
  ["M9", 372.160, 194.160],
  ["M9", 428.160, 35.227],
  ["M9", 428.160, 40.560],
  ["M9", 428.160, 45.893],
  ["M9", 420.160, 35.227],
  ["M9", 420.160, 40.560],
  ["M9", 420.160, 45.893],
  ["M9", 428.160, 86.427],
  ["M9", 428.160, 91.760],
  ["M9", 428.160, 97.093],
  ["M9", 420.160, 86.427],
  ["M9", 420.160, 91.760],
  ["M9", 420.160, 97.093],
  ["M9", 428.160, 137.627],
  ["M9", 428.160, 142.960],
  ["M9", 428.160, 148.293],
  ["M9", 420.160, 137.627],
  ["M9", 420.160, 142.960],
  ["M9", 420.160, 148.293],
  ["M9", 428.160, 188.827],
  ["M9", 428.160, 194.160],
  ["M9", 420.160, 188.827],
  ["M9", 420.160, 194.160]
]

# port budgets that the limits leave open
[[timing.port]]
name = "scan_in*"
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 50]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "dram_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]

# resets
# rst_n and csr_aresetn have no port budget: each is held by its set_max_delay to the first
# synchronizer stage, whose longest bound this caps.
[timing]
max_delay_ns = 0.556

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_aresetn"]
modes = ["func"]
reason = "asynchronous at the pins, each into a two-stage synchronizer"
