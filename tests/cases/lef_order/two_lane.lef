# ===========================================================================
# two_lane.lef : release LEF pins on a two-lane outline
# ===========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dwtm
  CLASS BLOCK ;
  FOREIGN dwtm 0.000 0.000 ;
  ORIGIN 0.000 0.000 ;
  SIZE 354.240 BY 177.120 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 5.475 5.777 352.583 7.287 ;
        RECT 5.475 15.971 352.583 17.481 ;
        RECT 5.475 26.164 352.583 27.675 ;
        RECT 5.475 36.358 352.583 37.869 ;
        RECT 5.475 46.552 352.583 48.063 ;
        RECT 5.475 56.746 352.583 58.257 ;
        RECT 5.475 66.940 352.583 68.451 ;
        RECT 5.475 77.134 352.583 78.644 ;
        RECT 5.475 87.328 193.836 88.838 ;
        RECT 5.475 97.522 193.836 99.032 ;
        RECT 5.475 107.716 193.836 109.226 ;
        RECT 5.475 117.910 193.836 119.420 ;
        RECT 5.475 128.104 193.836 129.614 ;
        RECT 5.475 138.298 193.836 139.808 ;
        RECT 5.475 148.492 193.836 150.002 ;
        RECT 5.475 158.686 193.836 160.196 ;
        RECT 5.475 168.880 193.836 170.390 ;
      LAYER M9 ;
        RECT 8.835 1.011 10.345 176.109 ;
        RECT 19.029 1.011 20.539 176.109 ;
        RECT 29.223 1.011 30.733 176.109 ;
        RECT 39.417 1.011 40.927 176.109 ;
        RECT 49.611 1.011 51.121 176.109 ;
        RECT 59.805 1.011 61.315 176.109 ;
        RECT 69.999 1.011 71.509 176.109 ;
        RECT 80.192 1.011 81.703 176.109 ;
        RECT 90.386 1.011 91.897 176.109 ;
        RECT 100.580 1.011 102.091 176.109 ;
        RECT 110.774 1.011 112.285 176.109 ;
        RECT 120.968 1.011 122.479 176.109 ;
        RECT 131.162 1.011 132.672 176.109 ;
        RECT 141.356 1.011 142.866 176.109 ;
        RECT 151.550 1.011 153.060 176.109 ;
        RECT 161.744 1.011 163.254 176.109 ;
        RECT 171.938 1.011 173.448 176.109 ;
        RECT 182.132 1.011 183.642 176.109 ;
        RECT 192.326 1.011 193.836 176.109 ;
        RECT 202.520 1.011 204.030 87.489 ;
        RECT 212.714 1.011 214.224 87.489 ;
        RECT 222.908 1.011 224.418 87.489 ;
        RECT 233.102 1.011 234.612 87.489 ;
        RECT 243.296 1.011 244.806 87.489 ;
        RECT 253.490 1.011 255.000 87.489 ;
        RECT 263.684 1.011 265.194 87.489 ;
        RECT 273.878 1.011 275.388 87.489 ;
        RECT 284.072 1.011 285.582 87.489 ;
        RECT 294.266 1.011 295.776 87.489 ;
        RECT 304.460 1.011 305.970 87.489 ;
        RECT 314.653 1.011 316.164 87.489 ;
        RECT 324.847 1.011 326.358 87.489 ;
        RECT 335.041 1.011 336.552 87.489 ;
        RECT 345.235 1.011 346.746 87.489 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 4.840 3.322 351.948 4.833 ;
        RECT 4.840 13.516 351.948 15.027 ;
        RECT 4.840 23.710 351.948 25.221 ;
        RECT 4.840 33.904 351.948 35.415 ;
        RECT 4.840 44.098 351.948 45.609 ;
        RECT 4.840 54.292 351.948 55.802 ;
        RECT 4.840 64.486 351.948 65.996 ;
        RECT 4.840 74.680 351.948 76.190 ;
        RECT 4.840 84.874 351.948 86.384 ;
        RECT 4.840 95.068 191.382 96.578 ;
        RECT 4.840 105.262 191.382 106.772 ;
        RECT 4.840 115.456 191.382 116.966 ;
        RECT 4.840 125.650 191.382 127.160 ;
        RECT 4.840 135.844 191.382 137.354 ;
        RECT 4.840 146.038 191.382 147.548 ;
        RECT 4.840 156.232 191.382 157.742 ;
        RECT 4.840 166.426 191.382 167.936 ;
      LAYER M9 ;
        RECT 6.381 1.011 7.891 176.109 ;
        RECT 16.575 1.011 18.085 176.109 ;
        RECT 26.769 1.011 28.279 176.109 ;
        RECT 36.963 1.011 38.473 176.109 ;
        RECT 47.156 1.011 48.667 176.109 ;
        RECT 57.350 1.011 58.861 176.109 ;
        RECT 67.544 1.011 69.055 176.109 ;
        RECT 77.738 1.011 79.249 176.109 ;
        RECT 87.932 1.011 89.443 176.109 ;
        RECT 98.126 1.011 99.636 176.109 ;
        RECT 108.320 1.011 109.830 176.109 ;
        RECT 118.514 1.011 120.024 176.109 ;
        RECT 128.708 1.011 130.218 176.109 ;
        RECT 138.902 1.011 140.412 176.109 ;
        RECT 149.096 1.011 150.606 176.109 ;
        RECT 159.290 1.011 160.800 176.109 ;
        RECT 169.484 1.011 170.994 176.109 ;
        RECT 179.678 1.011 181.188 176.109 ;
        RECT 189.872 1.011 191.382 176.109 ;
        RECT 200.066 1.011 201.576 87.489 ;
        RECT 210.260 1.011 211.770 87.489 ;
        RECT 220.454 1.011 221.964 87.489 ;
        RECT 230.648 1.011 232.158 87.489 ;
        RECT 240.842 1.011 242.352 87.489 ;
        RECT 251.036 1.011 252.546 87.489 ;
        RECT 261.230 1.011 262.740 87.489 ;
        RECT 271.424 1.011 272.934 87.489 ;
        RECT 281.617 1.011 283.128 87.489 ;
        RECT 291.811 1.011 293.322 87.489 ;
        RECT 302.005 1.011 303.516 87.489 ;
        RECT 312.199 1.011 313.710 87.489 ;
        RECT 322.393 1.011 323.904 87.489 ;
        RECT 332.587 1.011 334.097 87.489 ;
        RECT 342.781 1.011 344.291 87.489 ;
    END
  END VSS
  PIN cbs_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 197.717 0.000 197.741 0.480 ;
    END
  END cbs_tdata[0]
  PIN cbs_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 206.778 0.000 206.802 0.480 ;
    END
  END cbs_tdata[10]
  PIN cbs_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 207.684 0.000 207.708 0.480 ;
    END
  END cbs_tdata[11]
  PIN cbs_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 208.590 0.000 208.614 0.480 ;
    END
  END cbs_tdata[12]
  PIN cbs_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 209.496 0.000 209.520 0.480 ;
    END
  END cbs_tdata[13]
  PIN cbs_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 210.403 0.000 210.427 0.480 ;
    END
  END cbs_tdata[14]
  PIN cbs_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 211.309 0.000 211.333 0.480 ;
    END
  END cbs_tdata[15]
  PIN cbs_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 212.215 0.000 212.239 0.480 ;
    END
  END cbs_tdata[16]
  PIN cbs_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 213.121 0.000 213.145 0.480 ;
    END
  END cbs_tdata[17]
  PIN cbs_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 214.027 0.000 214.051 0.480 ;
    END
  END cbs_tdata[18]
  PIN cbs_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 214.933 0.000 214.957 0.480 ;
    END
  END cbs_tdata[19]
  PIN cbs_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 198.623 0.000 198.647 0.480 ;
    END
  END cbs_tdata[1]
  PIN cbs_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 215.839 0.000 215.863 0.480 ;
    END
  END cbs_tdata[20]
  PIN cbs_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 216.746 0.000 216.770 0.480 ;
    END
  END cbs_tdata[21]
  PIN cbs_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 217.652 0.000 217.676 0.480 ;
    END
  END cbs_tdata[22]
  PIN cbs_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 218.558 0.000 218.582 0.480 ;
    END
  END cbs_tdata[23]
  PIN cbs_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 219.464 0.000 219.488 0.480 ;
    END
  END cbs_tdata[24]
  PIN cbs_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 220.370 0.000 220.394 0.480 ;
    END
  END cbs_tdata[25]
  PIN cbs_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 221.276 0.000 221.300 0.480 ;
    END
  END cbs_tdata[26]
  PIN cbs_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 222.182 0.000 222.206 0.480 ;
    END
  END cbs_tdata[27]
  PIN cbs_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 223.088 0.000 223.112 0.480 ;
    END
  END cbs_tdata[28]
  PIN cbs_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 223.995 0.000 224.019 0.480 ;
    END
  END cbs_tdata[29]
  PIN cbs_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 199.529 0.000 199.553 0.480 ;
    END
  END cbs_tdata[2]
  PIN cbs_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 224.901 0.000 224.925 0.480 ;
    END
  END cbs_tdata[30]
  PIN cbs_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 225.807 0.000 225.831 0.480 ;
    END
  END cbs_tdata[31]
  PIN cbs_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 200.435 0.000 200.459 0.480 ;
    END
  END cbs_tdata[3]
  PIN cbs_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 201.341 0.000 201.365 0.480 ;
    END
  END cbs_tdata[4]
  PIN cbs_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 202.247 0.000 202.271 0.480 ;
    END
  END cbs_tdata[5]
  PIN cbs_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 203.154 0.000 203.178 0.480 ;
    END
  END cbs_tdata[6]
  PIN cbs_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 204.060 0.000 204.084 0.480 ;
    END
  END cbs_tdata[7]
  PIN cbs_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 204.966 0.000 204.990 0.480 ;
    END
  END cbs_tdata[8]
  PIN cbs_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 205.872 0.000 205.896 0.480 ;
    END
  END cbs_tdata[9]
  PIN cbs_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 226.713 0.000 226.737 0.480 ;
    END
  END cbs_tlast
  PIN cbs_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 228.525 0.000 228.549 0.480 ;
    END
  END cbs_tready
  PIN cbs_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 227.619 0.000 227.643 0.480 ;
    END
  END cbs_tvalid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 118.884 0.000 118.908 0.480 ;
    END
  END clk
  PIN in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.168 0.480 4.192 ;
    END
  END in_tdata[0]
  PIN in_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 29.358 0.480 29.382 ;
    END
  END in_tdata[10]
  PIN in_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 31.850 0.480 31.874 ;
    END
  END in_tdata[11]
  PIN in_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 34.387 0.480 34.411 ;
    END
  END in_tdata[12]
  PIN in_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 36.924 0.480 36.948 ;
    END
  END in_tdata[13]
  PIN in_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 39.416 0.480 39.440 ;
    END
  END in_tdata[14]
  PIN in_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 41.953 0.480 41.977 ;
    END
  END in_tdata[15]
  PIN in_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 44.445 0.480 44.469 ;
    END
  END in_tdata[16]
  PIN in_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 46.982 0.480 47.006 ;
    END
  END in_tdata[17]
  PIN in_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 49.519 0.480 49.543 ;
    END
  END in_tdata[18]
  PIN in_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 52.011 0.480 52.035 ;
    END
  END in_tdata[19]
  PIN in_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.659 0.480 6.683 ;
    END
  END in_tdata[1]
  PIN in_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 54.548 0.480 54.572 ;
    END
  END in_tdata[20]
  PIN in_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 57.040 0.480 57.064 ;
    END
  END in_tdata[21]
  PIN in_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 59.577 0.480 59.601 ;
    END
  END in_tdata[22]
  PIN in_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 62.115 0.480 62.139 ;
    END
  END in_tdata[23]
  PIN in_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 64.606 0.480 64.630 ;
    END
  END in_tdata[24]
  PIN in_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 67.144 0.480 67.168 ;
    END
  END in_tdata[25]
  PIN in_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 69.635 0.480 69.659 ;
    END
  END in_tdata[26]
  PIN in_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 72.173 0.480 72.197 ;
    END
  END in_tdata[27]
  PIN in_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 74.710 0.480 74.734 ;
    END
  END in_tdata[28]
  PIN in_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 77.202 0.480 77.226 ;
    END
  END in_tdata[29]
  PIN in_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.197 0.480 9.221 ;
    END
  END in_tdata[2]
  PIN in_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 79.739 0.480 79.763 ;
    END
  END in_tdata[30]
  PIN in_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 82.231 0.480 82.255 ;
    END
  END in_tdata[31]
  PIN in_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 84.768 0.480 84.792 ;
    END
  END in_tdata[32]
  PIN in_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 87.305 0.480 87.329 ;
    END
  END in_tdata[33]
  PIN in_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 89.797 0.480 89.821 ;
    END
  END in_tdata[34]
  PIN in_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 92.334 0.480 92.358 ;
    END
  END in_tdata[35]
  PIN in_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 94.826 0.480 94.850 ;
    END
  END in_tdata[36]
  PIN in_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 97.363 0.480 97.387 ;
    END
  END in_tdata[37]
  PIN in_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 99.900 0.480 99.924 ;
    END
  END in_tdata[38]
  PIN in_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 102.392 0.480 102.416 ;
    END
  END in_tdata[39]
  PIN in_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.734 0.480 11.758 ;
    END
  END in_tdata[3]
  PIN in_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 104.929 0.480 104.953 ;
    END
  END in_tdata[40]
  PIN in_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 107.421 0.480 107.445 ;
    END
  END in_tdata[41]
  PIN in_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 109.958 0.480 109.982 ;
    END
  END in_tdata[42]
  PIN in_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 112.495 0.480 112.519 ;
    END
  END in_tdata[43]
  PIN in_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 114.987 0.480 115.011 ;
    END
  END in_tdata[44]
  PIN in_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 117.524 0.480 117.548 ;
    END
  END in_tdata[45]
  PIN in_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 120.016 0.480 120.040 ;
    END
  END in_tdata[46]
  PIN in_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 122.553 0.480 122.577 ;
    END
  END in_tdata[47]
  PIN in_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 125.091 0.480 125.115 ;
    END
  END in_tdata[48]
  PIN in_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 127.582 0.480 127.606 ;
    END
  END in_tdata[49]
  PIN in_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.226 0.480 14.250 ;
    END
  END in_tdata[4]
  PIN in_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 130.120 0.480 130.144 ;
    END
  END in_tdata[50]
  PIN in_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 132.611 0.480 132.635 ;
    END
  END in_tdata[51]
  PIN in_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 135.149 0.480 135.173 ;
    END
  END in_tdata[52]
  PIN in_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 137.686 0.480 137.710 ;
    END
  END in_tdata[53]
  PIN in_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 140.178 0.480 140.202 ;
    END
  END in_tdata[54]
  PIN in_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 142.715 0.480 142.739 ;
    END
  END in_tdata[55]
  PIN in_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 145.252 0.480 145.276 ;
    END
  END in_tdata[56]
  PIN in_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 147.744 0.480 147.768 ;
    END
  END in_tdata[57]
  PIN in_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 150.281 0.480 150.305 ;
    END
  END in_tdata[58]
  PIN in_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 152.773 0.480 152.797 ;
    END
  END in_tdata[59]
  PIN in_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.763 0.480 16.787 ;
    END
  END in_tdata[5]
  PIN in_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 155.310 0.480 155.334 ;
    END
  END in_tdata[60]
  PIN in_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 157.847 0.480 157.871 ;
    END
  END in_tdata[61]
  PIN in_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 160.339 0.480 160.363 ;
    END
  END in_tdata[62]
  PIN in_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 162.876 0.480 162.900 ;
    END
  END in_tdata[63]
  PIN in_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.255 0.480 19.279 ;
    END
  END in_tdata[6]
  PIN in_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.792 0.480 21.816 ;
    END
  END in_tdata[7]
  PIN in_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.329 0.480 24.353 ;
    END
  END in_tdata[8]
  PIN in_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.821 0.480 26.845 ;
    END
  END in_tdata[9]
  PIN in_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 167.905 0.480 167.929 ;
    END
  END in_tlast
  PIN in_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 172.934 0.480 172.958 ;
    END
  END in_tready
  PIN in_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 165.368 0.480 165.392 ;
    END
  END in_tuser
  PIN in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 170.442 0.480 170.466 ;
    END
  END in_tvalid
  PIN l1_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 197.651 87.980 197.675 88.460 ;
    END
  END l1_tdata[0]
  PIN l1_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 216.269 87.980 216.293 88.460 ;
    END
  END l1_tdata[10]
  PIN l1_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 218.126 87.980 218.150 88.460 ;
    END
  END l1_tdata[11]
  PIN l1_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 219.984 87.980 220.008 88.460 ;
    END
  END l1_tdata[12]
  PIN l1_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 221.841 87.980 221.865 88.460 ;
    END
  END l1_tdata[13]
  PIN l1_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 223.698 87.980 223.722 88.460 ;
    END
  END l1_tdata[14]
  PIN l1_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 225.601 87.980 225.625 88.460 ;
    END
  END l1_tdata[15]
  PIN l1_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 227.458 87.980 227.482 88.460 ;
    END
  END l1_tdata[16]
  PIN l1_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 229.315 87.980 229.339 88.460 ;
    END
  END l1_tdata[17]
  PIN l1_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 231.173 87.980 231.197 88.460 ;
    END
  END l1_tdata[18]
  PIN l1_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 233.030 87.980 233.054 88.460 ;
    END
  END l1_tdata[19]
  PIN l1_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 199.508 87.980 199.532 88.460 ;
    END
  END l1_tdata[1]
  PIN l1_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 234.887 87.980 234.911 88.460 ;
    END
  END l1_tdata[20]
  PIN l1_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 236.744 87.980 236.768 88.460 ;
    END
  END l1_tdata[21]
  PIN l1_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 238.602 87.980 238.626 88.460 ;
    END
  END l1_tdata[22]
  PIN l1_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 240.504 87.980 240.528 88.460 ;
    END
  END l1_tdata[23]
  PIN l1_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 242.362 87.980 242.386 88.460 ;
    END
  END l1_tdata[24]
  PIN l1_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 244.219 87.980 244.243 88.460 ;
    END
  END l1_tdata[25]
  PIN l1_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 246.076 87.980 246.100 88.460 ;
    END
  END l1_tdata[26]
  PIN l1_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 247.933 87.980 247.957 88.460 ;
    END
  END l1_tdata[27]
  PIN l1_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 249.791 87.980 249.815 88.460 ;
    END
  END l1_tdata[28]
  PIN l1_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 251.648 87.980 251.672 88.460 ;
    END
  END l1_tdata[29]
  PIN l1_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 201.366 87.980 201.390 88.460 ;
    END
  END l1_tdata[2]
  PIN l1_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 253.505 87.980 253.529 88.460 ;
    END
  END l1_tdata[30]
  PIN l1_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 255.408 87.980 255.432 88.460 ;
    END
  END l1_tdata[31]
  PIN l1_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 257.265 87.980 257.289 88.460 ;
    END
  END l1_tdata[32]
  PIN l1_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 259.122 87.980 259.146 88.460 ;
    END
  END l1_tdata[33]
  PIN l1_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 260.980 87.980 261.004 88.460 ;
    END
  END l1_tdata[34]
  PIN l1_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 262.837 87.980 262.861 88.460 ;
    END
  END l1_tdata[35]
  PIN l1_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 264.694 87.980 264.718 88.460 ;
    END
  END l1_tdata[36]
  PIN l1_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 266.551 87.980 266.575 88.460 ;
    END
  END l1_tdata[37]
  PIN l1_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 268.409 87.980 268.433 88.460 ;
    END
  END l1_tdata[38]
  PIN l1_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 270.311 87.980 270.335 88.460 ;
    END
  END l1_tdata[39]
  PIN l1_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 203.223 87.980 203.247 88.460 ;
    END
  END l1_tdata[3]
  PIN l1_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 272.168 87.980 272.192 88.460 ;
    END
  END l1_tdata[40]
  PIN l1_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 274.026 87.980 274.050 88.460 ;
    END
  END l1_tdata[41]
  PIN l1_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 275.883 87.980 275.907 88.460 ;
    END
  END l1_tdata[42]
  PIN l1_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 277.740 87.980 277.764 88.460 ;
    END
  END l1_tdata[43]
  PIN l1_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 279.598 87.980 279.622 88.460 ;
    END
  END l1_tdata[44]
  PIN l1_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 281.455 87.980 281.479 88.460 ;
    END
  END l1_tdata[45]
  PIN l1_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 283.312 87.980 283.336 88.460 ;
    END
  END l1_tdata[46]
  PIN l1_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 285.169 87.980 285.193 88.460 ;
    END
  END l1_tdata[47]
  PIN l1_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 287.072 87.980 287.096 88.460 ;
    END
  END l1_tdata[48]
  PIN l1_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 288.929 87.980 288.953 88.460 ;
    END
  END l1_tdata[49]
  PIN l1_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 205.080 87.980 205.104 88.460 ;
    END
  END l1_tdata[4]
  PIN l1_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 290.786 87.980 290.810 88.460 ;
    END
  END l1_tdata[50]
  PIN l1_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 292.644 87.980 292.668 88.460 ;
    END
  END l1_tdata[51]
  PIN l1_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 294.501 87.980 294.525 88.460 ;
    END
  END l1_tdata[52]
  PIN l1_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 296.358 87.980 296.382 88.460 ;
    END
  END l1_tdata[53]
  PIN l1_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 298.215 87.980 298.239 88.460 ;
    END
  END l1_tdata[54]
  PIN l1_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 300.073 87.980 300.097 88.460 ;
    END
  END l1_tdata[55]
  PIN l1_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 301.975 87.980 301.999 88.460 ;
    END
  END l1_tdata[56]
  PIN l1_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 303.833 87.980 303.857 88.460 ;
    END
  END l1_tdata[57]
  PIN l1_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 305.690 87.980 305.714 88.460 ;
    END
  END l1_tdata[58]
  PIN l1_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 307.547 87.980 307.571 88.460 ;
    END
  END l1_tdata[59]
  PIN l1_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 206.938 87.980 206.962 88.460 ;
    END
  END l1_tdata[5]
  PIN l1_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 309.404 87.980 309.428 88.460 ;
    END
  END l1_tdata[60]
  PIN l1_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 311.262 87.980 311.286 88.460 ;
    END
  END l1_tdata[61]
  PIN l1_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 313.119 87.980 313.143 88.460 ;
    END
  END l1_tdata[62]
  PIN l1_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 314.976 87.980 315.000 88.460 ;
    END
  END l1_tdata[63]
  PIN l1_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 208.795 87.980 208.819 88.460 ;
    END
  END l1_tdata[6]
  PIN l1_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 210.697 87.980 210.721 88.460 ;
    END
  END l1_tdata[7]
  PIN l1_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 212.555 87.980 212.579 88.460 ;
    END
  END l1_tdata[8]
  PIN l1_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 214.412 87.980 214.436 88.460 ;
    END
  END l1_tdata[9]
  PIN l1_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 346.686 87.980 346.710 88.460 ;
    END
  END l1_tlast
  PIN l1_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 350.400 87.980 350.424 88.460 ;
    END
  END l1_tready
  PIN l1_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 316.879 87.980 316.903 88.460 ;
    END
  END l1_tuser[0]
  PIN l1_tuser[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 335.497 87.980 335.521 88.460 ;
    END
  END l1_tuser[10]
  PIN l1_tuser[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 337.354 87.980 337.378 88.460 ;
    END
  END l1_tuser[11]
  PIN l1_tuser[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 339.211 87.980 339.235 88.460 ;
    END
  END l1_tuser[12]
  PIN l1_tuser[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 341.069 87.980 341.093 88.460 ;
    END
  END l1_tuser[13]
  PIN l1_tuser[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 342.926 87.980 342.950 88.460 ;
    END
  END l1_tuser[14]
  PIN l1_tuser[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 344.783 87.980 344.807 88.460 ;
    END
  END l1_tuser[15]
  PIN l1_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 318.736 87.980 318.760 88.460 ;
    END
  END l1_tuser[1]
  PIN l1_tuser[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 320.593 87.980 320.617 88.460 ;
    END
  END l1_tuser[2]
  PIN l1_tuser[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 322.451 87.980 322.475 88.460 ;
    END
  END l1_tuser[3]
  PIN l1_tuser[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 324.308 87.980 324.332 88.460 ;
    END
  END l1_tuser[4]
  PIN l1_tuser[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 326.165 87.980 326.189 88.460 ;
    END
  END l1_tuser[5]
  PIN l1_tuser[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 328.022 87.980 328.046 88.460 ;
    END
  END l1_tuser[6]
  PIN l1_tuser[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 329.880 87.980 329.904 88.460 ;
    END
  END l1_tuser[7]
  PIN l1_tuser[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 331.782 87.980 331.806 88.460 ;
    END
  END l1_tuser[8]
  PIN l1_tuser[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 333.639 87.980 333.663 88.460 ;
    END
  END l1_tuser[9]
  PIN l1_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 348.543 87.980 348.567 88.460 ;
    END
  END l1_tvalid
  PIN lx_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 91.234 194.732 91.258 ;
    END
  END lx_tdata[0]
  PIN lx_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 107.702 194.732 107.726 ;
    END
  END lx_tdata[10]
  PIN lx_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 109.331 194.732 109.355 ;
    END
  END lx_tdata[11]
  PIN lx_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 110.959 194.732 110.983 ;
    END
  END lx_tdata[12]
  PIN lx_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 112.588 194.732 112.612 ;
    END
  END lx_tdata[13]
  PIN lx_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 114.262 194.732 114.286 ;
    END
  END lx_tdata[14]
  PIN lx_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 115.891 194.732 115.915 ;
    END
  END lx_tdata[15]
  PIN lx_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 117.519 194.732 117.543 ;
    END
  END lx_tdata[16]
  PIN lx_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 119.193 194.732 119.217 ;
    END
  END lx_tdata[17]
  PIN lx_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 120.822 194.732 120.846 ;
    END
  END lx_tdata[18]
  PIN lx_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 122.451 194.732 122.475 ;
    END
  END lx_tdata[19]
  PIN lx_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 92.908 194.732 92.932 ;
    END
  END lx_tdata[1]
  PIN lx_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 124.125 194.732 124.149 ;
    END
  END lx_tdata[20]
  PIN lx_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 125.753 194.732 125.777 ;
    END
  END lx_tdata[21]
  PIN lx_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 127.382 194.732 127.406 ;
    END
  END lx_tdata[22]
  PIN lx_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 129.056 194.732 129.080 ;
    END
  END lx_tdata[23]
  PIN lx_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 130.685 194.732 130.709 ;
    END
  END lx_tdata[24]
  PIN lx_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 132.313 194.732 132.337 ;
    END
  END lx_tdata[25]
  PIN lx_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 133.942 194.732 133.966 ;
    END
  END lx_tdata[26]
  PIN lx_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 135.616 194.732 135.640 ;
    END
  END lx_tdata[27]
  PIN lx_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 137.245 194.732 137.269 ;
    END
  END lx_tdata[28]
  PIN lx_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 138.873 194.732 138.897 ;
    END
  END lx_tdata[29]
  PIN lx_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 94.537 194.732 94.561 ;
    END
  END lx_tdata[2]
  PIN lx_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 140.547 194.732 140.571 ;
    END
  END lx_tdata[30]
  PIN lx_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 142.176 194.732 142.200 ;
    END
  END lx_tdata[31]
  PIN lx_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 96.166 194.732 96.190 ;
    END
  END lx_tdata[3]
  PIN lx_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 97.839 194.732 97.863 ;
    END
  END lx_tdata[4]
  PIN lx_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 99.468 194.732 99.492 ;
    END
  END lx_tdata[5]
  PIN lx_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 101.097 194.732 101.121 ;
    END
  END lx_tdata[6]
  PIN lx_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 102.771 194.732 102.795 ;
    END
  END lx_tdata[7]
  PIN lx_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 104.399 194.732 104.423 ;
    END
  END lx_tdata[8]
  PIN lx_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 106.028 194.732 106.052 ;
    END
  END lx_tdata[9]
  PIN lx_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 170.090 194.732 170.114 ;
    END
  END lx_tlast
  PIN lx_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 173.393 194.732 173.417 ;
    END
  END lx_tready
  PIN lx_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 143.805 194.732 143.829 ;
    END
  END lx_tuser[0]
  PIN lx_tuser[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 160.227 194.732 160.251 ;
    END
  END lx_tuser[10]
  PIN lx_tuser[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 161.901 194.732 161.925 ;
    END
  END lx_tuser[11]
  PIN lx_tuser[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 163.530 194.732 163.554 ;
    END
  END lx_tuser[12]
  PIN lx_tuser[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 165.159 194.732 165.183 ;
    END
  END lx_tuser[13]
  PIN lx_tuser[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 166.833 194.732 166.857 ;
    END
  END lx_tuser[14]
  PIN lx_tuser[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 168.461 194.732 168.485 ;
    END
  END lx_tuser[15]
  PIN lx_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 145.479 194.732 145.503 ;
    END
  END lx_tuser[1]
  PIN lx_tuser[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 147.107 194.732 147.131 ;
    END
  END lx_tuser[2]
  PIN lx_tuser[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 148.736 194.732 148.760 ;
    END
  END lx_tuser[3]
  PIN lx_tuser[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 150.410 194.732 150.434 ;
    END
  END lx_tuser[4]
  PIN lx_tuser[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 152.039 194.732 152.063 ;
    END
  END lx_tuser[5]
  PIN lx_tuser[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 153.667 194.732 153.691 ;
    END
  END lx_tuser[6]
  PIN lx_tuser[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 155.296 194.732 155.320 ;
    END
  END lx_tuser[7]
  PIN lx_tuser[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 156.970 194.732 156.994 ;
    END
  END lx_tuser[8]
  PIN lx_tuser[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 158.599 194.732 158.623 ;
    END
  END lx_tuser[9]
  PIN lx_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 194.252 171.719 194.732 171.743 ;
    END
  END lx_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 117.977 0.000 118.001 0.480 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 119.790 0.000 119.814 0.480 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.054 0.000 11.078 0.480 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 229.431 0.000 229.455 0.480 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 248.460 0.000 248.484 0.480 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 285.611 0.000 285.635 0.480 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 291.048 0.000 291.072 0.480 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 328.199 0.000 328.223 0.480 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 334.542 0.000 334.566 0.480 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.801 0.000 32.825 0.480 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 72.671 0.000 72.695 0.480 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 77.202 0.000 77.226 0.480 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 98.949 0.000 98.973 0.480 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 121.602 0.000 121.626 0.480 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 127.945 0.000 127.969 0.480 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 166.002 0.000 166.026 0.480 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 187.749 0.000 187.773 0.480 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 195.905 0.000 195.929 0.480 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.960 0.000 11.984 0.480 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 242.117 0.000 242.141 0.480 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 249.366 0.000 249.390 0.480 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 286.517 0.000 286.541 0.480 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 291.954 0.000 291.978 0.480 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 329.106 0.000 329.130 0.480 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 335.448 0.000 335.472 0.480 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.707 0.000 33.731 0.480 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 73.577 0.000 73.601 0.480 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 78.108 0.000 78.132 0.480 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 99.855 0.000 99.879 0.480 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 122.508 0.000 122.532 0.480 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 128.851 0.000 128.875 0.480 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 166.908 0.000 166.932 0.480 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 188.655 0.000 188.679 0.480 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 196.811 0.000 196.835 0.480 ;
    END
  END scan_out[9]
  OBS
    LAYER OVERLAP ;
      POLYGON 0.000 0.000 354.240 0.000 354.240 88.560 194.832 88.560 194.832 177.120 0.000 177.120 ;
  END
END dwtm

END LIBRARY
