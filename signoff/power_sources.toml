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
sources.VDD = [["M9", 55.660, 118.950], ["M9", 55.660, 122.950], ["M9", 55.660, 126.950], ["M9", 55.660, 130.950], ["M9", 49.660, 118.950], ["M9", 49.660, 122.950], ["M9", 49.660, 126.950], ["M9", 49.660, 130.950], ["M9", 43.660, 118.950], ["M9", 43.660, 122.950], ["M9", 43.660, 126.950], ["M9", 43.660, 130.950], ["M9", 103.660, 168.950], ["M9", 103.660, 172.950], ["M9", 103.660, 176.950], ["M9", 103.660, 180.950], ["M9", 97.660, 168.950], ["M9", 97.660, 172.950], ["M9", 97.660, 176.950], ["M9", 97.660, 180.950], ["M9", 91.660, 168.950], ["M9", 91.660, 172.950], ["M9", 91.660, 176.950], ["M9", 91.660, 180.950], ["M9", 151.660, 118.950], ["M9", 151.660, 122.950], ["M9", 151.660, 126.950], ["M9", 151.660, 130.950], ["M9", 145.660, 118.950], ["M9", 145.660, 122.950], ["M9", 145.660, 126.950], ["M9", 145.660, 130.950], ["M9", 205.660, 168.950], ["M9", 205.660, 172.950], ["M9", 205.660, 176.950], ["M9", 205.660, 180.950], ["M9", 199.660, 168.950], ["M9", 199.660, 172.950], ["M9", 199.660, 176.950], ["M9", 199.660, 180.950], ["M9", 193.660, 168.950], ["M9", 193.660, 172.950], ["M9", 193.660, 176.950], ["M9", 193.660, 180.950], ["M9", 253.660, 18.950], ["M9", 253.660, 22.950], ["M9", 253.660, 26.950], ["M9", 253.660, 30.950], ["M9", 247.660, 18.950], ["M9", 247.660, 22.950], ["M9", 247.660, 26.950], ["M9", 247.660, 30.950], ["M9", 241.660, 18.950], ["M9", 241.660, 22.950], ["M9", 241.660, 26.950], ["M9", 241.660, 30.950], ["M9", 253.660, 118.950], ["M9", 253.660, 122.950], ["M9", 253.660, 126.950], ["M9", 253.660, 130.950], ["M9", 247.660, 118.950], ["M9", 247.660, 122.950], ["M9", 247.660, 126.950], ["M9", 247.660, 130.950], ["M9", 241.660, 118.950], ["M9", 241.660, 122.950], ["M9", 241.660, 126.950], ["M9", 241.660, 130.950], ["M9", 301.660, 68.950], ["M9", 301.660, 72.950], ["M9", 301.660, 76.950], ["M9", 301.660, 80.950], ["M9", 295.660, 68.950], ["M9", 295.660, 72.950], ["M9", 295.660, 76.950], ["M9", 295.660, 80.950], ["M9", 301.660, 168.950], ["M9", 301.660, 172.950], ["M9", 301.660, 176.950], ["M9", 301.660, 180.950], ["M9", 295.660, 168.950], ["M9", 295.660, 172.950], ["M9", 295.660, 176.950], ["M9", 295.660, 180.950]]
sources.VDD_SW = [["M9", 54.454, 18.950], ["M9", 54.454, 22.950], ["M9", 54.454, 26.950], ["M9", 54.454, 30.950], ["M9", 48.454, 18.950], ["M9", 48.454, 22.950], ["M9", 48.454, 26.950], ["M9", 48.454, 30.950], ["M9", 42.454, 18.950], ["M9", 42.454, 22.950], ["M9", 42.454, 26.950], ["M9", 42.454, 30.950], ["M9", 54.454, 68.950], ["M9", 54.454, 72.950], ["M9", 54.454, 76.950], ["M9", 54.454, 80.950], ["M9", 48.454, 68.950], ["M9", 48.454, 72.950], ["M9", 48.454, 76.950], ["M9", 48.454, 80.950], ["M9", 42.454, 68.950], ["M9", 42.454, 72.950], ["M9", 42.454, 76.950], ["M9", 42.454, 80.950], ["M9", 102.454, 18.950], ["M9", 102.454, 22.950], ["M9", 102.454, 26.950], ["M9", 102.454, 30.950], ["M9", 96.454, 18.950], ["M9", 96.454, 22.950], ["M9", 96.454, 26.950], ["M9", 96.454, 30.950], ["M9", 156.454, 68.950], ["M9", 156.454, 72.950], ["M9", 156.454, 76.950], ["M9", 156.454, 80.950], ["M9", 150.454, 68.950], ["M9", 150.454, 72.950], ["M9", 150.454, 76.950], ["M9", 150.454, 80.950], ["M9", 144.454, 68.950], ["M9", 144.454, 72.950], ["M9", 144.454, 76.950], ["M9", 144.454, 80.950], ["M9", 204.454, 18.950], ["M9", 204.454, 22.950], ["M9", 204.454, 26.950], ["M9", 204.454, 30.950], ["M9", 198.454, 18.950], ["M9", 198.454, 22.950], ["M9", 198.454, 26.950], ["M9", 198.454, 30.950], ["M9", 192.454, 18.950], ["M9", 192.454, 22.950], ["M9", 192.454, 26.950], ["M9", 192.454, 30.950], ["M9", 204.454, 68.950], ["M9", 204.454, 72.950], ["M9", 204.454, 76.950], ["M9", 204.454, 80.950], ["M9", 198.454, 68.950], ["M9", 198.454, 72.950], ["M9", 198.454, 76.950], ["M9", 198.454, 80.950], ["M9", 192.454, 68.950], ["M9", 192.454, 72.950], ["M9", 192.454, 76.950], ["M9", 192.454, 80.950]]
sources.VSS = [["M9", 52.660, 168.950], ["M9", 52.660, 172.950], ["M9", 52.660, 176.950], ["M9", 52.660, 180.950], ["M9", 46.660, 168.950], ["M9", 46.660, 172.950], ["M9", 46.660, 176.950], ["M9", 46.660, 180.950], ["M9", 105.454, 68.950], ["M9", 105.454, 72.950], ["M9", 105.454, 76.950], ["M9", 105.454, 80.950], ["M9", 99.454, 68.950], ["M9", 99.454, 72.950], ["M9", 99.454, 76.950], ["M9", 99.454, 80.950], ["M9", 93.454, 68.950], ["M9", 93.454, 72.950], ["M9", 93.454, 76.950], ["M9", 93.454, 80.950], ["M9", 106.660, 118.950], ["M9", 106.660, 122.950], ["M9", 106.660, 126.950], ["M9", 106.660, 130.950], ["M9", 100.660, 118.950], ["M9", 100.660, 122.950], ["M9", 100.660, 126.950], ["M9", 100.660, 130.950], ["M9", 94.660, 118.950], ["M9", 94.660, 122.950], ["M9", 94.660, 126.950], ["M9", 94.660, 130.950], ["M9", 153.454, 18.950], ["M9", 153.454, 22.950], ["M9", 153.454, 26.950], ["M9", 153.454, 30.950], ["M9", 147.454, 18.950], ["M9", 147.454, 22.950], ["M9", 147.454, 26.950], ["M9", 147.454, 30.950], ["M9", 141.454, 18.950], ["M9", 141.454, 22.950], ["M9", 141.454, 26.950], ["M9", 141.454, 30.950], ["M9", 154.660, 168.950], ["M9", 154.660, 172.950], ["M9", 154.660, 176.950], ["M9", 154.660, 180.950], ["M9", 148.660, 168.950], ["M9", 148.660, 172.950], ["M9", 148.660, 176.950], ["M9", 148.660, 180.950], ["M9", 142.660, 168.950], ["M9", 142.660, 172.950], ["M9", 142.660, 176.950], ["M9", 142.660, 180.950], ["M9", 202.660, 118.950], ["M9", 202.660, 122.950], ["M9", 202.660, 126.950], ["M9", 202.660, 130.950], ["M9", 196.660, 118.950], ["M9", 196.660, 122.950], ["M9", 196.660, 126.950], ["M9", 196.660, 130.950], ["M9", 256.660, 68.950], ["M9", 256.660, 72.950], ["M9", 256.660, 76.950], ["M9", 256.660, 80.950], ["M9", 250.660, 68.950], ["M9", 250.660, 72.950], ["M9", 250.660, 76.950], ["M9", 250.660, 80.950], ["M9", 244.660, 68.950], ["M9", 244.660, 72.950], ["M9", 244.660, 76.950], ["M9", 244.660, 80.950], ["M9", 256.660, 168.950], ["M9", 256.660, 172.950], ["M9", 256.660, 176.950], ["M9", 256.660, 180.950], ["M9", 250.660, 168.950], ["M9", 250.660, 172.950], ["M9", 250.660, 176.950], ["M9", 250.660, 180.950], ["M9", 244.660, 168.950], ["M9", 244.660, 172.950], ["M9", 244.660, 176.950], ["M9", 244.660, 180.950], ["M9", 304.660, 18.950], ["M9", 304.660, 22.950], ["M9", 304.660, 26.950], ["M9", 304.660, 30.950], ["M9", 298.660, 18.950], ["M9", 298.660, 22.950], ["M9", 298.660, 26.950], ["M9", 298.660, 30.950], ["M9", 292.660, 18.950], ["M9", 292.660, 22.950], ["M9", 292.660, 26.950], ["M9", 292.660, 30.950], ["M9", 304.660, 118.950], ["M9", 304.660, 122.950], ["M9", 304.660, 126.950], ["M9", 304.660, 130.950], ["M9", 298.660, 118.950], ["M9", 298.660, 122.950], ["M9", 298.660, 126.950], ["M9", 298.660, 130.950], ["M9", 292.660, 118.950], ["M9", 292.660, 122.950], ["M9", 292.660, 126.950], ["M9", 292.660, 130.950]]
