# vinita-bfx top level, release 2.1: the partition with spare cells

# the partition with its islands, hardened and placed four times, by its routed views
[[macro]]
name = "bfx_carrier"
lef  = "build/bfx_carrier_spare/views/bfx_carrier.lef"
gds  = "build/bfx_carrier_spare/final.gds"
lib  = { slow = "build/bfx_carrier_spare/views/bfx_carrier_ss.lib", typical = "build/bfx_carrier_spare/views/bfx_carrier_tt.lib", fast = "build/bfx_carrier_spare/views/bfx_carrier_ff.lib" }
