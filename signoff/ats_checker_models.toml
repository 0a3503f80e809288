# ats_checker macro models, inserted scan ports and listed outputs and inputs, shared by every level

# own models: the kit's OR each write into the old word or drive X without a chip enable
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["model/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan; in RTL scan_out is tied low and scan_in is unread"

# Invalidate Request fields that the protocol fixes
[[allow]]
what = "constant_output"
names = [
    "tl_tx_hdr[0]", "tl_tx_hdr[1]", "tl_tx_hdr[2]", "tl_tx_hdr[3]", "tl_tx_hdr[4]", "tl_tx_hdr[5]", "tl_tx_hdr[6]", "tl_tx_hdr[7]",
    "tl_tx_hdr[8]", "tl_tx_hdr[9]", "tl_tx_hdr[10]", "tl_tx_hdr[11]", "tl_tx_hdr[12]", "tl_tx_hdr[13]", "tl_tx_hdr[14]", "tl_tx_hdr[15]",
    "tl_tx_hdr[16]", "tl_tx_hdr[17]", "tl_tx_hdr[18]", "tl_tx_hdr[19]", "tl_tx_hdr[20]", "tl_tx_hdr[21]", "tl_tx_hdr[22]", "tl_tx_hdr[23]",
    "tl_tx_hdr[24]", "tl_tx_hdr[25]", "tl_tx_hdr[26]", "tl_tx_hdr[27]", "tl_tx_hdr[28]", "tl_tx_hdr[29]", "tl_tx_hdr[30]", "tl_tx_hdr[31]",
    "tl_tx_hdr[32]", "tl_tx_hdr[33]", "tl_tx_hdr[34]", "tl_tx_hdr[35]", "tl_tx_hdr[36]", "tl_tx_hdr[37]", "tl_tx_hdr[38]", "tl_tx_hdr[39]",
    "tl_tx_hdr[40]", "tl_tx_hdr[41]", "tl_tx_hdr[42]", "tl_tx_hdr[43]", "tl_tx_hdr[44]", "tl_tx_hdr[45]", "tl_tx_hdr[46]", "tl_tx_hdr[47]",
    "tl_tx_hdr[64]", "tl_tx_hdr[65]", "tl_tx_hdr[66]", "tl_tx_hdr[67]", "tl_tx_hdr[68]", "tl_tx_hdr[69]", "tl_tx_hdr[70]", "tl_tx_hdr[71]",
    "tl_tx_hdr[77]", "tl_tx_hdr[78]", "tl_tx_hdr[79]", "tl_tx_hdr[96]", "tl_tx_hdr[97]", "tl_tx_hdr[98]", "tl_tx_hdr[99]", "tl_tx_hdr[100]",
    "tl_tx_hdr[101]", "tl_tx_hdr[102]", "tl_tx_hdr[103]", "tl_tx_hdr[104]", "tl_tx_hdr[105]", "tl_tx_hdr[106]", "tl_tx_hdr[107]", "tl_tx_hdr[108]",
    "tl_tx_hdr[109]", "tl_tx_hdr[110]", "tl_tx_hdr[111]", "tl_tx_hdr[112]", "tl_tx_hdr[113]", "tl_tx_hdr[114]", "tl_tx_hdr[115]", "tl_tx_hdr[116]",
    "tl_tx_hdr[117]", "tl_tx_hdr[118]", "tl_tx_hdr[119]", "tl_tx_hdr[120]", "tl_tx_hdr[121]", "tl_tx_hdr[122]", "tl_tx_hdr[123]", "tl_tx_hdr[124]",
    "tl_tx_hdr[125]", "tl_tx_hdr[126]", "tl_tx_hdr[127]",
]
reason = "fixed fields of the Invalidate Request header: the first DW (format, type and length), the reserved bits, the message code and the zero DWs"

[[allow]]
what = "constant_output"
names = [
    "tl_tx_prefix[20]", "tl_tx_prefix[21]", "tl_tx_prefix[22]", "tl_tx_prefix[23]", "tl_tx_prefix[24]", "tl_tx_prefix[25]", "tl_tx_prefix[26]", "tl_tx_prefix[27]",
    "tl_tx_prefix[28]", "tl_tx_prefix[29]", "tl_tx_prefix[30]", "tl_tx_prefix[31]",
]
reason = "fixed fields of the PASID prefix: its type byte and the reserved, privileged and execute bits"

[[allow]]
what = "constant_output"
names = [
    "tl_tx_data[0]", "tl_tx_data[1]", "tl_tx_data[2]", "tl_tx_data[3]", "tl_tx_data[4]", "tl_tx_data[5]", "tl_tx_data[6]", "tl_tx_data[7]",
    "tl_tx_data[8]", "tl_tx_data[9]", "tl_tx_data[10]",
]
reason = "reserved low bits of the Invalidate Request payload under the untranslated address and its size bit"

# Register write data above the widest register
[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map is wider than 28 bits, so write data bits 31 to 28 are ignored"
