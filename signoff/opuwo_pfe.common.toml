# memories, with models that replace the kit's
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_mgmt.request*"]
reason = "the request enters the core domain through the two-stage synchronizer u_regs.u_core.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.acknowledge*"]
reason = "the acknowledge returns through the two-stage synchronizer u_regs.u_mgmt.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_mgmt.hold_we*", "u_regs.u_mgmt.hold_addr*", "u_regs.u_mgmt.hold_wdata*"]
reason = "loaded only with a new request and held until it is acknowledged; the core uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.read_data*"]
reason = "loaded by the access and held; the management side takes it only once the synchronized acknowledge is high"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each raw reset enters its own two-stage synchronizer, u_core_reset_sync and u_mgmt_reset_sync"

# inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = [
  "cfg_addr[0]", "cfg_addr[1]", "desc_data[42]", "desc_data[43]", "desc_data[44]",
  "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]",
  "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]",
  "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]",
  "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "hit_data[42]",
  "hit_data[43]", "hit_data[44]", "hit_data[45]", "hit_data[46]", "hit_data[47]",
  "hit_data[48]", "hit_data[49]", "hit_data[50]", "hit_data[51]", "hit_data[52]",
  "hit_data[53]", "hit_data[54]", "hit_data[55]", "hit_data[56]", "hit_data[57]",
  "hit_data[58]", "hit_data[59]", "hit_data[60]", "hit_data[61]", "hit_data[62]",
  "hit_data[63]"
]
reason = "reserved fields of desc_data and hit_data, and the byte-offset bits of cfg_addr, are ignored by the interface specification"

[[allow]]
what = "unread_input"
names = [
  "fill_tdata[0]", "fill_tdata[1]", "fill_tdata[2]", "fill_tdata[3]", "fill_tdata[4]",
  "fill_tdata[5]", "fill_tdata[64]", "fill_tdata[65]", "fill_tdata[66]", "fill_tdata[67]",
  "fill_tdata[68]", "fill_tdata[69]", "fill_tdata[128]", "fill_tdata[129]", "fill_tdata[130]",
  "fill_tdata[131]", "fill_tdata[132]", "fill_tdata[133]", "fill_tdata[192]",
  "fill_tdata[193]", "fill_tdata[194]", "fill_tdata[195]", "fill_tdata[196]",
  "fill_tdata[197]", "fill_tdata[256]", "fill_tdata[257]", "fill_tdata[258]",
  "fill_tdata[259]", "fill_tdata[260]", "fill_tdata[261]", "fill_tdata[320]",
  "fill_tdata[321]", "fill_tdata[322]", "fill_tdata[323]", "fill_tdata[324]",
  "fill_tdata[325]", "fill_tdata[384]", "fill_tdata[385]", "fill_tdata[386]",
  "fill_tdata[387]", "fill_tdata[388]", "fill_tdata[389]", "fill_tdata[448]",
  "fill_tdata[449]", "fill_tdata[450]", "fill_tdata[451]", "fill_tdata[452]",
  "fill_tdata[453]"
]
reason = "a pointer candidate takes word bits 47 to 6 as its line, so the byte offset within the line is never read"
