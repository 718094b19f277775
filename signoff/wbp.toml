include = "signoff/wbp.limits.toml"
design = "design.json"

[files]
synth = "build/wbp/1_synth.v"
odb = "build/wbp/final.odb"
gds = "build/wbp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wbp_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/wbp_scan.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

# reset synchronisers, in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters its own clock domain through a two-stage synchroniser"

# in shift the resets are held inactive by the tester and the synchronisers are scan flops.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["scan"]
reason = "resets are held inactive during shift, and the synchroniser stages shift as ordinary scan flops"

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack", "u_apb.cfg_valid"]
reason = "request and acknowledge levels of the four-phase handshake, and the configuration-valid level"

[[crossing]]
scheme = "qualified"
from = ["u_apb.send_index", "u_apb.send_data", "u_apb.send_write", "u_apb.send_reload", "u_apb.status_data"]
reason = "held stable from before the request is raised until the acknowledge returns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after global placement, and the chains are stitched to the scan ports then"

[power]
mode = "func"
# bumps stand on a 50 um grid for each rail, VSS 25 um from VDD in both directions, each a 16 um pad
# over one M9 strap. Each pad feeds its strap at five points along its length.
sources.VDD = [
  ["M9", 25.0, 17.0],
  ["M9", 25.0, 21.0],
  ["M9", 25.0, 25.0],
  ["M9", 25.0, 29.0],
  ["M9", 25.0, 33.0],
  ["M9", 25.0, 67.0],
  ["M9", 25.0, 71.0],
  ["M9", 25.0, 75.0],
  ["M9", 25.0, 79.0],
  ["M9", 25.0, 83.0],
  ["M9", 25.0, 117.0],
  ["M9", 25.0, 121.0],
  ["M9", 25.0, 125.0],
  ["M9", 25.0, 129.0],
  ["M9", 25.0, 133.0],
  ["M9", 25.0, 167.0],
  ["M9", 25.0, 171.0],
  ["M9", 25.0, 175.0],
  ["M9", 25.0, 179.0],
  ["M9", 25.0, 183.0],
  ["M9", 25.0, 217.0],
  ["M9", 25.0, 221.0],
  ["M9", 25.0, 225.0],
  ["M9", 25.0, 229.0],
  ["M9", 25.0, 233.0],
  ["M9", 75.0, 17.0],
  ["M9", 75.0, 21.0],
  ["M9", 75.0, 25.0],
  ["M9", 75.0, 29.0],
  ["M9", 75.0, 33.0],
  ["M9", 75.0, 67.0],
  ["M9", 75.0, 71.0],
  ["M9", 75.0, 75.0],
  ["M9", 75.0, 79.0],
  ["M9", 75.0, 83.0],
  ["M9", 75.0, 117.0],
  ["M9", 75.0, 121.0],
  ["M9", 75.0, 125.0],
  ["M9", 75.0, 129.0],
  ["M9", 75.0, 133.0],
  ["M9", 75.0, 167.0],
  ["M9", 75.0, 171.0],
  ["M9", 75.0, 175.0],
  ["M9", 75.0, 179.0],
  ["M9", 75.0, 183.0],
  ["M9", 75.0, 217.0],
  ["M9", 75.0, 221.0],
  ["M9", 75.0, 225.0],
  ["M9", 75.0, 229.0],
  ["M9", 75.0, 233.0],
  ["M9", 125.0, 17.0],
  ["M9", 125.0, 21.0],
  ["M9", 125.0, 25.0],
  ["M9", 125.0, 29.0],
  ["M9", 125.0, 33.0],
  ["M9", 125.0, 67.0],
  ["M9", 125.0, 71.0],
  ["M9", 125.0, 75.0],
  ["M9", 125.0, 79.0],
  ["M9", 125.0, 83.0],
  ["M9", 125.0, 117.0],
  ["M9", 125.0, 121.0],
  ["M9", 125.0, 125.0],
  ["M9", 125.0, 129.0],
  ["M9", 125.0, 133.0],
  ["M9", 125.0, 167.0],
  ["M9", 125.0, 171.0],
  ["M9", 125.0, 175.0],
  ["M9", 125.0, 179.0],
  ["M9", 125.0, 183.0],
  ["M9", 125.0, 217.0],
  ["M9", 125.0, 221.0],
  ["M9", 125.0, 225.0],
  ["M9", 125.0, 229.0],
  ["M9", 125.0, 233.0],
  ["M9", 175.0, 17.0],
  ["M9", 175.0, 21.0],
  ["M9", 175.0, 25.0],
  ["M9", 175.0, 29.0],
  ["M9", 175.0, 33.0],
  ["M9", 175.0, 67.0],
  ["M9", 175.0, 71.0],
  ["M9", 175.0, 75.0],
  ["M9", 175.0, 79.0],
  ["M9", 175.0, 83.0],
  ["M9", 175.0, 117.0],
  ["M9", 175.0, 121.0],
  ["M9", 175.0, 125.0],
  ["M9", 175.0, 129.0],
  ["M9", 175.0, 133.0],
  ["M9", 175.0, 167.0],
  ["M9", 175.0, 171.0],
  ["M9", 175.0, 175.0],
  ["M9", 175.0, 179.0],
  ["M9", 175.0, 183.0],
  ["M9", 175.0, 217.0],
  ["M9", 175.0, 221.0],
  ["M9", 175.0, 225.0],
  ["M9", 175.0, 229.0],
  ["M9", 175.0, 233.0],
  ["M9", 225.0, 17.0],
  ["M9", 225.0, 21.0],
  ["M9", 225.0, 25.0],
  ["M9", 225.0, 29.0],
  ["M9", 225.0, 33.0],
  ["M9", 225.0, 67.0],
  ["M9", 225.0, 71.0],
  ["M9", 225.0, 75.0],
  ["M9", 225.0, 79.0],
  ["M9", 225.0, 83.0],
  ["M9", 225.0, 117.0],
  ["M9", 225.0, 121.0],
  ["M9", 225.0, 125.0],
  ["M9", 225.0, 129.0],
  ["M9", 225.0, 133.0],
  ["M9", 225.0, 167.0],
  ["M9", 225.0, 171.0],
  ["M9", 225.0, 175.0],
  ["M9", 225.0, 179.0],
  ["M9", 225.0, 183.0],
  ["M9", 225.0, 217.0],
  ["M9", 225.0, 221.0],
  ["M9", 225.0, 225.0],
  ["M9", 225.0, 229.0],
  ["M9", 225.0, 233.0],
  ["M9", 275.0, 17.0],
  ["M9", 275.0, 21.0],
  ["M9", 275.0, 25.0],
  ["M9", 275.0, 29.0],
  ["M9", 275.0, 33.0],
  ["M9", 275.0, 67.0],
  ["M9", 275.0, 71.0],
  ["M9", 275.0, 75.0],
  ["M9", 275.0, 79.0],
  ["M9", 275.0, 83.0],
  ["M9", 275.0, 117.0],
  ["M9", 275.0, 121.0],
  ["M9", 275.0, 125.0],
  ["M9", 275.0, 129.0],
  ["M9", 275.0, 133.0],
  ["M9", 275.0, 167.0],
  ["M9", 275.0, 171.0],
  ["M9", 275.0, 175.0],
  ["M9", 275.0, 179.0],
  ["M9", 275.0, 183.0],
  ["M9", 275.0, 217.0],
  ["M9", 275.0, 221.0],
  ["M9", 275.0, 225.0],
  ["M9", 275.0, 229.0],
  ["M9", 275.0, 233.0],
]
sources.VSS = [
  ["M9", 50.0, 42.0],
  ["M9", 50.0, 46.0],
  ["M9", 50.0, 50.0],
  ["M9", 50.0, 54.0],
  ["M9", 50.0, 58.0],
  ["M9", 50.0, 92.0],
  ["M9", 50.0, 96.0],
  ["M9", 50.0, 100.0],
  ["M9", 50.0, 104.0],
  ["M9", 50.0, 108.0],
  ["M9", 50.0, 142.0],
  ["M9", 50.0, 146.0],
  ["M9", 50.0, 150.0],
  ["M9", 50.0, 154.0],
  ["M9", 50.0, 158.0],
  ["M9", 50.0, 192.0],
  ["M9", 50.0, 196.0],
  ["M9", 50.0, 200.0],
  ["M9", 50.0, 204.0],
  ["M9", 50.0, 208.0],
  ["M9", 100.0, 42.0],
  ["M9", 100.0, 46.0],
  ["M9", 100.0, 50.0],
  ["M9", 100.0, 54.0],
  ["M9", 100.0, 58.0],
  ["M9", 100.0, 92.0],
  ["M9", 100.0, 96.0],
  ["M9", 100.0, 100.0],
  ["M9", 100.0, 104.0],
  ["M9", 100.0, 108.0],
  ["M9", 100.0, 142.0],
  ["M9", 100.0, 146.0],
  ["M9", 100.0, 150.0],
  ["M9", 100.0, 154.0],
  ["M9", 100.0, 158.0],
  ["M9", 100.0, 192.0],
  ["M9", 100.0, 196.0],
  ["M9", 100.0, 200.0],
  ["M9", 100.0, 204.0],
  ["M9", 100.0, 208.0],
  ["M9", 150.0, 42.0],
  ["M9", 150.0, 46.0],
  ["M9", 150.0, 50.0],
  ["M9", 150.0, 54.0],
  ["M9", 150.0, 58.0],
  ["M9", 150.0, 92.0],
  ["M9", 150.0, 96.0],
  ["M9", 150.0, 100.0],
  ["M9", 150.0, 104.0],
  ["M9", 150.0, 108.0],
  ["M9", 150.0, 142.0],
  ["M9", 150.0, 146.0],
  ["M9", 150.0, 150.0],
  ["M9", 150.0, 154.0],
  ["M9", 150.0, 158.0],
  ["M9", 150.0, 192.0],
  ["M9", 150.0, 196.0],
  ["M9", 150.0, 200.0],
  ["M9", 150.0, 204.0],
  ["M9", 150.0, 208.0],
  ["M9", 200.0, 42.0],
  ["M9", 200.0, 46.0],
  ["M9", 200.0, 50.0],
  ["M9", 200.0, 54.0],
  ["M9", 200.0, 58.0],
  ["M9", 200.0, 92.0],
  ["M9", 200.0, 96.0],
  ["M9", 200.0, 100.0],
  ["M9", 200.0, 104.0],
  ["M9", 200.0, 108.0],
  ["M9", 200.0, 142.0],
  ["M9", 200.0, 146.0],
  ["M9", 200.0, 150.0],
  ["M9", 200.0, 154.0],
  ["M9", 200.0, 158.0],
  ["M9", 200.0, 192.0],
  ["M9", 200.0, 196.0],
  ["M9", 200.0, 200.0],
  ["M9", 200.0, 204.0],
  ["M9", 200.0, 208.0],
  ["M9", 250.0, 42.0],
  ["M9", 250.0, 46.0],
  ["M9", 250.0, 50.0],
  ["M9", 250.0, 54.0],
  ["M9", 250.0, 58.0],
  ["M9", 250.0, 92.0],
  ["M9", 250.0, 96.0],
  ["M9", 250.0, 100.0],
  ["M9", 250.0, 104.0],
  ["M9", 250.0, 108.0],
  ["M9", 250.0, 142.0],
  ["M9", 250.0, 146.0],
  ["M9", 250.0, 150.0],
  ["M9", 250.0, 154.0],
  ["M9", 250.0, 158.0],
  ["M9", 250.0, 192.0],
  ["M9", 250.0, 196.0],
  ["M9", 250.0, 200.0],
  ["M9", 250.0, 204.0],
  ["M9", 250.0, 208.0],
]
