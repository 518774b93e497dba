# Written by flow/pdn.tcl from the placed grid: bumps on the M9 straps.
[power.sources]
VDD = [["M9", 51.680, 11.170], ["M9", 51.680, 15.170], ["M9", 51.680, 19.170], ["M9", 51.680, 23.170], ["M9", 51.680, 27.170], ["M9", 51.680, 31.170], ["M9", 62.480, 11.170], ["M9", 62.480, 15.170], ["M9", 62.480, 19.170], ["M9", 62.480, 23.170], ["M9", 62.480, 27.170], ["M9", 62.480, 31.170], ["M9", 159.680, 11.170], ["M9", 159.680, 15.170], ["M9", 159.680, 19.170], ["M9", 159.680, 23.170], ["M9", 159.680, 27.170], ["M9", 159.680, 31.170], ["M9", 256.880, 11.170], ["M9", 256.880, 15.170], ["M9", 256.880, 19.170], ["M9", 256.880, 23.170], ["M9", 256.880, 27.170], ["M9", 256.880, 31.170], ["M9", 267.680, 11.170], ["M9", 267.680, 15.170], ["M9", 267.680, 19.170], ["M9", 267.680, 23.170], ["M9", 267.680, 27.170], ["M9", 267.680, 31.170], ["M9", 105.680, 61.170], ["M9", 105.680, 65.170], ["M9", 105.680, 69.170], ["M9", 105.680, 73.170], ["M9", 105.680, 77.170], ["M9", 105.680, 81.170], ["M9", 116.480, 61.170], ["M9", 116.480, 65.170], ["M9", 116.480, 69.170], ["M9", 116.480, 73.170], ["M9", 116.480, 77.170], ["M9", 116.480, 81.170], ["M9", 202.880, 61.170], ["M9", 202.880, 65.170], ["M9", 202.880, 69.170], ["M9", 202.880, 73.170], ["M9", 202.880, 77.170], ["M9", 202.880, 81.170], ["M9", 213.680, 61.170], ["M9", 213.680, 65.170], ["M9", 213.680, 69.170], ["M9", 213.680, 73.170], ["M9", 213.680, 77.170], ["M9", 213.680, 81.170], ["M9", 300.080, 61.170], ["M9", 300.080, 65.170], ["M9", 300.080, 69.170], ["M9", 300.080, 73.170], ["M9", 300.080, 77.170], ["M9", 300.080, 81.170], ["M9", 310.880, 61.170], ["M9", 310.880, 65.170], ["M9", 310.880, 69.170], ["M9", 310.880, 73.170], ["M9", 310.880, 77.170], ["M9", 310.880, 81.170]]
VSS = [["M9", 100.280, 11.170], ["M9", 100.280, 15.170], ["M9", 100.280, 19.170], ["M9", 100.280, 23.170], ["M9", 100.280, 27.170], ["M9", 100.280, 31.170], ["M9", 111.080, 11.170], ["M9", 111.080, 15.170], ["M9", 111.080, 19.170], ["M9", 111.080, 23.170], ["M9", 111.080, 27.170], ["M9", 111.080, 31.170], ["M9", 208.280, 11.170], ["M9", 208.280, 15.170], ["M9", 208.280, 19.170], ["M9", 208.280, 23.170], ["M9", 208.280, 27.170], ["M9", 208.280, 31.170], ["M9", 219.080, 11.170], ["M9", 219.080, 15.170], ["M9", 219.080, 19.170], ["M9", 219.080, 23.170], ["M9", 219.080, 27.170], ["M9", 219.080, 31.170], ["M9", 305.480, 11.170], ["M9", 305.480, 15.170], ["M9", 305.480, 19.170], ["M9", 305.480, 23.170], ["M9", 305.480, 27.170], ["M9", 305.480, 31.170], ["M9", 316.280, 11.170], ["M9", 316.280, 15.170], ["M9", 316.280, 19.170], ["M9", 316.280, 23.170], ["M9", 316.280, 27.170], ["M9", 316.280, 31.170], ["M9", 57.080, 61.170], ["M9", 57.080, 65.170], ["M9", 57.080, 69.170], ["M9", 57.080, 73.170], ["M9", 57.080, 77.170], ["M9", 57.080, 81.170], ["M9", 67.880, 61.170], ["M9", 67.880, 65.170], ["M9", 67.880, 69.170], ["M9", 67.880, 73.170], ["M9", 67.880, 77.170], ["M9", 67.880, 81.170], ["M9", 154.280, 61.170], ["M9", 154.280, 65.170], ["M9", 154.280, 69.170], ["M9", 154.280, 73.170], ["M9", 154.280, 77.170], ["M9", 154.280, 81.170], ["M9", 165.080, 61.170], ["M9", 165.080, 65.170], ["M9", 165.080, 69.170], ["M9", 165.080, 73.170], ["M9", 165.080, 77.170], ["M9", 165.080, 81.170], ["M9", 251.480, 61.170], ["M9", 251.480, 65.170], ["M9", 251.480, 69.170], ["M9", 251.480, 73.170], ["M9", 251.480, 77.170], ["M9", 251.480, 81.170], ["M9", 262.280, 61.170], ["M9", 262.280, 65.170], ["M9", 262.280, 69.170], ["M9", 262.280, 73.170], ["M9", 262.280, 77.170], ["M9", 262.280, 81.170]]
