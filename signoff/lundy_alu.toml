include = ["signoff/lundy_alu.limits.toml", "signoff/lundy_alu_$views.toml"]
design = "designs/lundy_alu.json"

# the tile views the top is judged on: "routed" for sign-off, "placed"
# before the tile is routed (CI passes -D views=placed)
[vars]
views = "routed"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[80]", "scan_in[81]", "scan_in[82]", "scan_in[83]", "scan_in[84]", "scan_in[85]", "scan_in[86]", "scan_in[87]",
         "scan_out[80]", "scan_out[81]", "scan_out[82]", "scan_out[83]", "scan_out[84]", "scan_out[85]", "scan_out[86]", "scan_out[87]"]
stage = "layout"
reason = "the top's own flip-flops are swapped for scan flip-flops and stitched into chains 80 to 87 after synthesis; the tiles' chains are wired in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.acknowledge_core", "u_handshake.request"]
reason = "four-phase handshake request and acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.taken_sequence_core"]
reason = "sequence bit of the last request the core took, changed at the take one clk cycle before the acknowledge rises, and under reset one cycle after the acknowledge falls; both paths are bounded to half a core period, so the two never reach hclk together"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.rst_north_n"]
reason = "core reset status into the hclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.payload_write", "u_ahb_slave.payload_low_data", "u_ahb_slave.payload_full", "u_ahb_slave.payload_data", "u_ahb_slave.payload_address", "u_ahb_slave.payload_sequence"]
reason = "payload held from launch until acknowledged, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.read_data"]
reason = "read data held until the request falls, captured on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["iss_bundle[95]", "iss_bundle[94]", "iss_bundle[93]", "iss_bundle[92]", "iss_bundle[91]"]
reason = "reserved bundle bits are ignored, as the specification states"

[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hburst", "hprot", "htrans[0]"]
reason = "the interconnect decodes the upper address bits into hsel; bursts and protection are not used, and SEQ is taken as NONSEQ"
