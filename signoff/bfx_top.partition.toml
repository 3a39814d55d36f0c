# vinita-bfx top level: the partition of releases 1.0, 1.1 and 2.0

# the partition, hardened and placed four times, by its routed views
[[macro]]
name = "bfx_carrier"
lef  = "build/bfx_carrier/views/bfx_carrier.lef"
gds  = "build/bfx_carrier/final.gds"
lib  = { slow = "build/bfx_carrier/views/bfx_carrier_ss.lib", typical = "build/bfx_carrier/views/bfx_carrier_tt.lib", fast = "build/bfx_carrier/views/bfx_carrier_ff.lib" }
