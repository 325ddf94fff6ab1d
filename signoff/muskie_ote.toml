include = "signoff/muskie_ote.limits.toml"
design = "design.json"
# 190,000 instances flat, so every tool gets four times its stock time-out
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
# the core's south-west corner and the VSS bumps midway between them. Each bump feeds the M9
# straps of its net that run under its pad, three points to a strap, as make bumps lists them.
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
  ["M9", 44.160, 35.227],
  ["M9", 44.160, 40.560],
  ["M9", 44.160, 45.893],
  ["M9", 36.160, 35.227],
  ["M9", 36.160, 40.560],
  ["M9", 36.160, 45.893],
  ["M9", 44.160, 86.427],
  ["M9", 44.160, 91.760],
  ["M9", 44.160, 97.093],
  ["M9", 36.160, 86.427],
  ["M9", 36.160, 91.760],
  ["M9", 36.160, 97.093],
  ["M9", 44.160, 137.627],
  ["M9", 44.160, 142.960],
  ["M9", 44.160, 148.293],
  ["M9", 36.160, 137.627],
  ["M9", 36.160, 142.960],
  ["M9", 36.160, 148.293],
  ["M9", 44.160, 188.827],
  ["M9", 44.160, 194.160],
  ["M9", 36.160, 188.827],
  ["M9", 36.160, 194.160],
  ["M9", 92.160, 35.227],
  ["M9", 92.160, 40.560],
  ["M9", 92.160, 45.893],
  ["M9", 84.160, 35.227],
  ["M9", 84.160, 40.560],
  ["M9", 84.160, 45.893],
  ["M9", 92.160, 86.427],
  ["M9", 92.160, 91.760],
  ["M9", 92.160, 97.093],
  ["M9", 84.160, 86.427],
  ["M9", 84.160, 91.760],
  ["M9", 84.160, 97.093],
  ["M9", 92.160, 137.627],
  ["M9", 92.160, 142.960],
  ["M9", 92.160, 148.293],
  ["M9", 84.160, 137.627],
  ["M9", 84.160, 142.960],
  ["M9", 84.160, 148.293],
  ["M9", 92.160, 188.827],
  ["M9", 92.160, 194.160],
  ["M9", 84.160, 188.827],
  ["M9", 84.160, 194.160],
  ["M9", 148.160, 35.227],
  ["M9", 148.160, 40.560],
  ["M9", 148.160, 45.893],
  ["M9", 140.160, 35.227],
  ["M9", 140.160, 40.560],
  ["M9", 140.160, 45.893],
  ["M9", 148.160, 86.427],
  ["M9", 148.160, 91.760],
  ["M9", 148.160, 97.093],
  ["M9", 140.160, 86.427],
  ["M9", 140.160, 91.760],
  ["M9", 140.160, 97.093],
  ["M9", 148.160, 137.627],
  ["M9", 148.160, 142.960],
  ["M9", 148.160, 148.293],
  ["M9", 140.160, 137.627],
  ["M9", 140.160, 142.960],
  ["M9", 140.160, 148.293],
  ["M9", 148.160, 188.827],
  ["M9", 148.160, 194.160],
  ["M9", 140.160, 188.827],
  ["M9", 140.160, 194.160],
  ["M9", 196.160, 35.227],
  ["M9", 196.160, 40.560],
  ["M9", 196.160, 45.893],
  ["M9", 188.160, 35.227],
  ["M9", 188.160, 40.560],
  ["M9", 188.160, 45.893],
  ["M9", 196.160, 86.427],
  ["M9", 196.160, 91.760],
  ["M9", 196.160, 97.093],
  ["M9", 188.160, 86.427],
  ["M9", 188.160, 91.760],
  ["M9", 188.160, 97.093],
  ["M9", 196.160, 137.627],
  ["M9", 196.160, 142.960],
  ["M9", 196.160, 148.293],
  ["M9", 188.160, 137.627],
  ["M9", 188.160, 142.960],
  ["M9", 188.160, 148.293],
  ["M9", 196.160, 188.827],
  ["M9", 196.160, 194.160],
  ["M9", 188.160, 188.827],
  ["M9", 188.160, 194.160],
  ["M9", 252.160, 35.227],
  ["M9", 252.160, 40.560],
  ["M9", 252.160, 45.893],
  ["M9", 244.160, 35.227],
  ["M9", 244.160, 40.560],
  ["M9", 244.160, 45.893],
  ["M9", 252.160, 86.427],
  ["M9", 252.160, 91.760],
  ["M9", 252.160, 97.093],
  ["M9", 244.160, 86.427],
  ["M9", 244.160, 91.760],
  ["M9", 244.160, 97.093],
  ["M9", 252.160, 137.627],
  ["M9", 252.160, 142.960],
  ["M9", 252.160, 148.293],
  ["M9", 244.160, 137.627],
  ["M9", 244.160, 142.960],
  ["M9", 244.160, 148.293],
  ["M9", 252.160, 188.827],
  ["M9", 252.160, 194.160],
  ["M9", 244.160, 188.827],
  ["M9", 244.160, 194.160],
  ["M9", 300.160, 35.227],
  ["M9", 300.160, 40.560],
  ["M9", 300.160, 45.893],
  ["M9", 292.160, 35.227],
  ["M9", 292.160, 40.560],
  ["M9", 292.160, 45.893],
  ["M9", 300.160, 86.427],
  ["M9", 300.160, 91.760],
  ["M9", 300.160, 97.093],
  ["M9", 292.160, 86.427],
  ["M9", 292.160, 91.760],
  ["M9", 292.160, 97.093],
  ["M9", 300.160, 137.627],
  ["M9", 300.160, 142.960],
  ["M9", 300.160, 148.293],
  ["M9", 292.160, 137.627],
  ["M9", 292.160, 142.960],
  ["M9", 292.160, 148.293],
  ["M9", 300.160, 188.827],
  ["M9", 300.160, 194.160],
  ["M9", 292.160, 188.827],
  ["M9", 292.160, 194.160],
  ["M9", 348.160, 35.227],
  ["M9", 348.160, 40.560],
  ["M9", 348.160, 45.893],
  ["M9", 340.160, 35.227],
  ["M9", 340.160, 40.560],
  ["M9", 340.160, 45.893],
  ["M9", 348.160, 86.427],
  ["M9", 348.160, 91.760],
  ["M9", 348.160, 97.093],
  ["M9", 340.160, 86.427],
  ["M9", 340.160, 91.760],
  ["M9", 340.160, 97.093],
  ["M9", 348.160, 137.627],
  ["M9", 348.160, 142.960],
  ["M9", 348.160, 148.293],
  ["M9", 340.160, 137.627],
  ["M9", 340.160, 142.960],
  ["M9", 340.160, 148.293],
  ["M9", 348.160, 188.827],
  ["M9", 348.160, 194.160],
  ["M9", 340.160, 188.827],
  ["M9", 340.160, 194.160],
  ["M9", 404.160, 35.227],
  ["M9", 404.160, 40.560],
  ["M9", 404.160, 45.893],
  ["M9", 396.160, 35.227],
  ["M9", 396.160, 40.560],
  ["M9", 396.160, 45.893],
  ["M9", 404.160, 86.427],
  ["M9", 404.160, 91.760],
  ["M9", 404.160, 97.093],
  ["M9", 396.160, 86.427],
  ["M9", 396.160, 91.760],
  ["M9", 396.160, 97.093],
  ["M9", 404.160, 137.627],
  ["M9", 404.160, 142.960],
  ["M9", 404.160, 148.293],
  ["M9", 396.160, 137.627],
  ["M9", 396.160, 142.960],
  ["M9", 396.160, 148.293],
  ["M9", 404.160, 188.827],
  ["M9", 404.160, 194.160],
  ["M9", 396.160, 188.827],
  ["M9", 396.160, 194.160]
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
