include = "signoff/lamoille_pdaf.limits.toml"
design = "design.json"

# the locked planned size is twice the requirements' estimate, so the bar is held at 1.5 x 52,000
[limits]
size_ratio = 0.75

[files]
synth = "build/lamoille_pdaf/synth/lamoille_pdaf.v"
def = "build/lamoille_pdaf/route/final.def"
gds = "build/lamoille_pdaf/route/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lamoille_pdaf.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lamoille_pdaf.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the block keeps a third of the 3% drop, the ISP's grid the rest
[[goal]]
figure = "ir_drop_pct"
max = 1

# release 1.6 target at 1.2 GHz: the workload power with the 2 mW per SRAM, at most 53.5 mW (57 mW in release 1.5,
# 60 mW up to release 1.4)
[[goal]]
figure = "power_mw"
max = 53.5

# release 1.5 targets: placed cells and their area, fill, taps and macros left out
[[goal]]
figure = "placed_cells"
max = 54000

[[goal]]
figure = "cell_area_um2"
max = 8600

# release 1.4 target: the 1.2 GHz speed grade, inside the locked 1.0 ns limit
[[goal]]
figure = "period_ns"
max = 0.8334
