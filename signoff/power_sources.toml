# Written by the layout flow's grid step (flow/pdn_finish.tcl): bump sites (supply, x, y in um),
# then their feed points, which sign-off takes as the supplies' sources
# VDD_SW   49.28   24.95
# VDD_SW   49.28   74.95
# VDD      49.28  124.95
# VSS      49.28  174.95
# VDD_SW   99.28   24.95
# VSS      99.28   74.95
# VSS      99.28  124.95
# VDD      99.28  174.95
# VSS     149.28   24.95
# VDD_SW  149.28   74.95
# VDD     149.28  124.95
# VSS     149.28  174.95
# VDD_SW  199.28   24.95
# VDD_SW  199.28   74.95
# VSS     199.28  124.95
# VDD     199.28  174.95
# VDD     249.28   24.95
# VSS     249.28   74.95
# VDD     249.28  124.95
# VSS     249.28  174.95
# VSS     299.28   24.95
# VDD     299.28   74.95
# VSS     299.28  124.95
# VDD     299.28  174.95
[power]
sources.VDD = [["M9", 49.660, 118.950], ["M9", 49.660, 122.950], ["M9", 49.660, 126.950], ["M9", 49.660, 130.950], ["M9", 99.660, 168.950], ["M9", 99.660, 172.950], ["M9", 99.660, 176.950], ["M9", 99.660, 180.950], ["M9", 149.660, 118.950], ["M9", 149.660, 122.950], ["M9", 149.660, 126.950], ["M9", 149.660, 130.950], ["M9", 199.660, 168.950], ["M9", 199.660, 172.950], ["M9", 199.660, 176.950], ["M9", 199.660, 180.950], ["M9", 249.660, 18.950], ["M9", 249.660, 22.950], ["M9", 249.660, 26.950], ["M9", 249.660, 30.950], ["M9", 249.660, 118.950], ["M9", 249.660, 122.950], ["M9", 249.660, 126.950], ["M9", 249.660, 130.950], ["M9", 299.660, 68.950], ["M9", 299.660, 72.950], ["M9", 299.660, 76.950], ["M9", 299.660, 80.950], ["M9", 299.660, 168.950], ["M9", 299.660, 172.950], ["M9", 299.660, 176.950], ["M9", 299.660, 180.950]]
sources.VDD_SW = [["M9", 56.454, 18.950], ["M9", 56.454, 22.950], ["M9", 56.454, 26.950], ["M9", 56.454, 30.950], ["M9", 46.454, 18.950], ["M9", 46.454, 22.950], ["M9", 46.454, 26.950], ["M9", 46.454, 30.950], ["M9", 56.454, 68.950], ["M9", 56.454, 72.950], ["M9", 56.454, 76.950], ["M9", 56.454, 80.950], ["M9", 46.454, 68.950], ["M9", 46.454, 72.950], ["M9", 46.454, 76.950], ["M9", 46.454, 80.950], ["M9", 106.454, 18.950], ["M9", 106.454, 22.950], ["M9", 106.454, 26.950], ["M9", 106.454, 30.950], ["M9", 96.454, 18.950], ["M9", 96.454, 22.950], ["M9", 96.454, 26.950], ["M9", 96.454, 30.950], ["M9", 156.454, 68.950], ["M9", 156.454, 72.950], ["M9", 156.454, 76.950], ["M9", 156.454, 80.950], ["M9", 146.454, 68.950], ["M9", 146.454, 72.950], ["M9", 146.454, 76.950], ["M9", 146.454, 80.950], ["M9", 206.454, 18.950], ["M9", 206.454, 22.950], ["M9", 206.454, 26.950], ["M9", 206.454, 30.950], ["M9", 196.454, 18.950], ["M9", 196.454, 22.950], ["M9", 196.454, 26.950], ["M9", 196.454, 30.950], ["M9", 206.454, 68.950], ["M9", 206.454, 72.950], ["M9", 206.454, 76.950], ["M9", 206.454, 80.950], ["M9", 196.454, 68.950], ["M9", 196.454, 72.950], ["M9", 196.454, 76.950], ["M9", 196.454, 80.950]]
sources.VSS = [["M9", 54.660, 168.950], ["M9", 54.660, 172.950], ["M9", 54.660, 176.950], ["M9", 54.660, 180.950], ["M9", 44.660, 168.950], ["M9", 44.660, 172.950], ["M9", 44.660, 176.950], ["M9", 44.660, 180.950], ["M9", 101.454, 68.950], ["M9", 101.454, 72.950], ["M9", 101.454, 76.950], ["M9", 101.454, 80.950], ["M9", 91.454, 68.950], ["M9", 91.454, 72.950], ["M9", 91.454, 76.950], ["M9", 91.454, 80.950], ["M9", 104.660, 118.950], ["M9", 104.660, 122.950], ["M9", 104.660, 126.950], ["M9", 104.660, 130.950], ["M9", 94.660, 118.950], ["M9", 94.660, 122.950], ["M9", 94.660, 126.950], ["M9", 94.660, 130.950], ["M9", 151.454, 18.950], ["M9", 151.454, 22.950], ["M9", 151.454, 26.950], ["M9", 151.454, 30.950], ["M9", 141.454, 18.950], ["M9", 141.454, 22.950], ["M9", 141.454, 26.950], ["M9", 141.454, 30.950], ["M9", 154.660, 168.950], ["M9", 154.660, 172.950], ["M9", 154.660, 176.950], ["M9", 154.660, 180.950], ["M9", 144.660, 168.950], ["M9", 144.660, 172.950], ["M9", 144.660, 176.950], ["M9", 144.660, 180.950], ["M9", 204.660, 118.950], ["M9", 204.660, 122.950], ["M9", 204.660, 126.950], ["M9", 204.660, 130.950], ["M9", 194.660, 118.950], ["M9", 194.660, 122.950], ["M9", 194.660, 126.950], ["M9", 194.660, 130.950], ["M9", 254.660, 68.950], ["M9", 254.660, 72.950], ["M9", 254.660, 76.950], ["M9", 254.660, 80.950], ["M9", 244.660, 68.950], ["M9", 244.660, 72.950], ["M9", 244.660, 76.950], ["M9", 244.660, 80.950], ["M9", 254.660, 168.950], ["M9", 254.660, 172.950], ["M9", 254.660, 176.950], ["M9", 254.660, 180.950], ["M9", 244.660, 168.950], ["M9", 244.660, 172.950], ["M9", 244.660, 176.950], ["M9", 244.660, 180.950], ["M9", 304.660, 18.950], ["M9", 304.660, 22.950], ["M9", 304.660, 26.950], ["M9", 304.660, 30.950], ["M9", 294.660, 18.950], ["M9", 294.660, 22.950], ["M9", 294.660, 26.950], ["M9", 294.660, 30.950], ["M9", 304.660, 118.950], ["M9", 304.660, 122.950], ["M9", 304.660, 126.950], ["M9", 304.660, 130.950], ["M9", 294.660, 118.950], ["M9", 294.660, 122.950], ["M9", 294.660, 126.950], ["M9", 294.660, 130.950]]
