# written by flow/top/post_pdn.tcl: 22 x 4 bumps at 30 um, 16 um pads
[power]
sources.VDD = [["M9", 28.500, 27.630], ["M9", 23.500, 27.630], ["M9", 18.500, 27.630], ["M9", 88.500, 27.630], ["M9", 83.500, 27.630], ["M9", 78.500, 27.630], ["M9", 148.500, 27.630], ["M9", 143.500, 27.630], ["M9", 138.500, 27.630], ["M9", 208.500, 27.630], ["M9", 203.500, 27.630], ["M9", 198.500, 27.630], ["M9", 268.500, 27.630], ["M9", 263.500, 27.630], ["M9", 258.500, 27.630], ["M9", 328.500, 27.630], ["M9", 323.500, 27.630], ["M9", 318.500, 27.630], ["M9", 388.500, 27.630], ["M9", 383.500, 27.630], ["M9", 378.500, 27.630], ["M9", 448.500, 27.630], ["M9", 443.500, 27.630], ["M9", 438.500, 27.630], ["M9", 508.500, 27.630], ["M9", 503.500, 27.630], ["M9", 498.500, 27.630], ["M9", 568.500, 27.630], ["M9", 563.500, 27.630], ["M9", 558.500, 27.630], ["M9", 628.500, 27.630], ["M9", 623.500, 27.630], ["M9", 618.500, 27.630], ["M9", 58.500, 57.630], ["M9", 53.500, 57.630], ["M9", 48.500, 57.630], ["M9", 118.500, 57.630], ["M9", 113.500, 57.630], ["M9", 108.500, 57.630], ["M9", 178.500, 57.630], ["M9", 173.500, 57.630], ["M9", 168.500, 57.630], ["M9", 238.500, 57.630], ["M9", 233.500, 57.630], ["M9", 228.500, 57.630], ["M9", 298.500, 57.630], ["M9", 293.500, 57.630], ["M9", 288.500, 57.630], ["M9", 358.500, 57.630], ["M9", 353.500, 57.630], ["M9", 348.500, 57.630], ["M9", 418.500, 57.630], ["M9", 413.500, 57.630], ["M9", 408.500, 57.630], ["M9", 478.500, 57.630], ["M9", 473.500, 57.630], ["M9", 468.500, 57.630], ["M9", 538.500, 57.630], ["M9", 533.500, 57.630], ["M9", 528.500, 57.630], ["M9", 598.500, 57.630], ["M9", 593.500, 57.630], ["M9", 588.500, 57.630], ["M9", 658.500, 57.630], ["M9", 653.500, 57.630], ["M9", 648.500, 57.630], ["M9", 28.500, 87.630], ["M9", 23.500, 87.630], ["M9", 18.500, 87.630], ["M9", 88.500, 87.630], ["M9", 83.500, 87.630], ["M9", 78.500, 87.630], ["M9", 148.500, 87.630], ["M9", 143.500, 87.630], ["M9", 138.500, 87.630], ["M9", 208.500, 87.630], ["M9", 203.500, 87.630], ["M9", 198.500, 87.630], ["M9", 268.500, 87.630], ["M9", 263.500, 87.630], ["M9", 258.500, 87.630], ["M9", 328.500, 87.630], ["M9", 323.500, 87.630], ["M9", 318.500, 87.630], ["M9", 388.500, 87.630], ["M9", 383.500, 87.630], ["M9", 378.500, 87.630], ["M9", 448.500, 87.630], ["M9", 443.500, 87.630], ["M9", 438.500, 87.630], ["M9", 508.500, 87.630], ["M9", 503.500, 87.630], ["M9", 498.500, 87.630], ["M9", 568.500, 87.630], ["M9", 563.500, 87.630], ["M9", 558.500, 87.630], ["M9", 628.500, 87.630], ["M9", 623.500, 87.630], ["M9", 618.500, 87.630], ["M9", 58.500, 117.630], ["M9", 53.500, 117.630], ["M9", 48.500, 117.630], ["M9", 118.500, 117.630], ["M9", 113.500, 117.630], ["M9", 108.500, 117.630], ["M9", 178.500, 117.630], ["M9", 173.500, 117.630], ["M9", 168.500, 117.630], ["M9", 238.500, 117.630], ["M9", 233.500, 117.630], ["M9", 228.500, 117.630], ["M9", 298.500, 117.630], ["M9", 293.500, 117.630], ["M9", 288.500, 117.630], ["M9", 358.500, 117.630], ["M9", 353.500, 117.630], ["M9", 348.500, 117.630], ["M9", 418.500, 117.630], ["M9", 413.500, 117.630], ["M9", 408.500, 117.630], ["M9", 478.500, 117.630], ["M9", 473.500, 117.630], ["M9", 468.500, 117.630], ["M9", 538.500, 117.630], ["M9", 533.500, 117.630], ["M9", 528.500, 117.630], ["M9", 598.500, 117.630], ["M9", 593.500, 117.630], ["M9", 588.500, 117.630], ["M9", 658.500, 117.630], ["M9", 653.500, 117.630], ["M9", 648.500, 117.630]]
sources.VSS = [["M9", 61.000, 27.630], ["M9", 56.000, 27.630], ["M9", 51.000, 27.630], ["M9", 46.000, 27.630], ["M9", 121.000, 27.630], ["M9", 116.000, 27.630], ["M9", 111.000, 27.630], ["M9", 106.000, 27.630], ["M9", 181.000, 27.630], ["M9", 176.000, 27.630], ["M9", 171.000, 27.630], ["M9", 166.000, 27.630], ["M9", 241.000, 27.630], ["M9", 236.000, 27.630], ["M9", 231.000, 27.630], ["M9", 226.000, 27.630], ["M9", 301.000, 27.630], ["M9", 296.000, 27.630], ["M9", 291.000, 27.630], ["M9", 286.000, 27.630], ["M9", 361.000, 27.630], ["M9", 356.000, 27.630], ["M9", 351.000, 27.630], ["M9", 346.000, 27.630], ["M9", 421.000, 27.630], ["M9", 416.000, 27.630], ["M9", 411.000, 27.630], ["M9", 406.000, 27.630], ["M9", 481.000, 27.630], ["M9", 476.000, 27.630], ["M9", 471.000, 27.630], ["M9", 466.000, 27.630], ["M9", 541.000, 27.630], ["M9", 536.000, 27.630], ["M9", 531.000, 27.630], ["M9", 526.000, 27.630], ["M9", 601.000, 27.630], ["M9", 596.000, 27.630], ["M9", 591.000, 27.630], ["M9", 586.000, 27.630], ["M9", 661.000, 27.630], ["M9", 656.000, 27.630], ["M9", 651.000, 27.630], ["M9", 646.000, 27.630], ["M9", 31.000, 57.630], ["M9", 26.000, 57.630], ["M9", 21.000, 57.630], ["M9", 16.000, 57.630], ["M9", 91.000, 57.630], ["M9", 86.000, 57.630], ["M9", 81.000, 57.630], ["M9", 76.000, 57.630], ["M9", 151.000, 57.630], ["M9", 146.000, 57.630], ["M9", 141.000, 57.630], ["M9", 136.000, 57.630], ["M9", 211.000, 57.630], ["M9", 206.000, 57.630], ["M9", 201.000, 57.630], ["M9", 196.000, 57.630], ["M9", 271.000, 57.630], ["M9", 266.000, 57.630], ["M9", 261.000, 57.630], ["M9", 256.000, 57.630], ["M9", 331.000, 57.630], ["M9", 326.000, 57.630], ["M9", 321.000, 57.630], ["M9", 316.000, 57.630], ["M9", 391.000, 57.630], ["M9", 386.000, 57.630], ["M9", 381.000, 57.630], ["M9", 376.000, 57.630], ["M9", 451.000, 57.630], ["M9", 446.000, 57.630], ["M9", 441.000, 57.630], ["M9", 436.000, 57.630], ["M9", 511.000, 57.630], ["M9", 506.000, 57.630], ["M9", 501.000, 57.630], ["M9", 496.000, 57.630], ["M9", 571.000, 57.630], ["M9", 566.000, 57.630], ["M9", 561.000, 57.630], ["M9", 556.000, 57.630], ["M9", 631.000, 57.630], ["M9", 626.000, 57.630], ["M9", 621.000, 57.630], ["M9", 616.000, 57.630], ["M9", 61.000, 87.630], ["M9", 56.000, 87.630], ["M9", 51.000, 87.630], ["M9", 46.000, 87.630], ["M9", 121.000, 87.630], ["M9", 116.000, 87.630], ["M9", 111.000, 87.630], ["M9", 106.000, 87.630], ["M9", 181.000, 87.630], ["M9", 176.000, 87.630], ["M9", 171.000, 87.630], ["M9", 166.000, 87.630], ["M9", 241.000, 87.630], ["M9", 236.000, 87.630], ["M9", 231.000, 87.630], ["M9", 226.000, 87.630], ["M9", 301.000, 87.630], ["M9", 296.000, 87.630], ["M9", 291.000, 87.630], ["M9", 286.000, 87.630], ["M9", 361.000, 87.630], ["M9", 356.000, 87.630], ["M9", 351.000, 87.630], ["M9", 346.000, 87.630], ["M9", 421.000, 87.630], ["M9", 416.000, 87.630], ["M9", 411.000, 87.630], ["M9", 406.000, 87.630], ["M9", 481.000, 87.630], ["M9", 476.000, 87.630], ["M9", 471.000, 87.630], ["M9", 466.000, 87.630], ["M9", 541.000, 87.630], ["M9", 536.000, 87.630], ["M9", 531.000, 87.630], ["M9", 526.000, 87.630], ["M9", 601.000, 87.630], ["M9", 596.000, 87.630], ["M9", 591.000, 87.630], ["M9", 586.000, 87.630], ["M9", 661.000, 87.630], ["M9", 656.000, 87.630], ["M9", 651.000, 87.630], ["M9", 646.000, 87.630], ["M9", 31.000, 117.630], ["M9", 26.000, 117.630], ["M9", 21.000, 117.630], ["M9", 16.000, 117.630], ["M9", 91.000, 117.630], ["M9", 86.000, 117.630], ["M9", 81.000, 117.630], ["M9", 76.000, 117.630], ["M9", 151.000, 117.630], ["M9", 146.000, 117.630], ["M9", 141.000, 117.630], ["M9", 136.000, 117.630], ["M9", 211.000, 117.630], ["M9", 206.000, 117.630], ["M9", 201.000, 117.630], ["M9", 196.000, 117.630], ["M9", 271.000, 117.630], ["M9", 266.000, 117.630], ["M9", 261.000, 117.630], ["M9", 256.000, 117.630], ["M9", 331.000, 117.630], ["M9", 326.000, 117.630], ["M9", 321.000, 117.630], ["M9", 316.000, 117.630], ["M9", 391.000, 117.630], ["M9", 386.000, 117.630], ["M9", 381.000, 117.630], ["M9", 376.000, 117.630], ["M9", 451.000, 117.630], ["M9", 446.000, 117.630], ["M9", 441.000, 117.630], ["M9", 436.000, 117.630], ["M9", 511.000, 117.630], ["M9", 506.000, 117.630], ["M9", 501.000, 117.630], ["M9", 496.000, 117.630], ["M9", 571.000, 117.630], ["M9", 566.000, 117.630], ["M9", 561.000, 117.630], ["M9", 556.000, 117.630], ["M9", 631.000, 117.630], ["M9", 626.000, 117.630], ["M9", 621.000, 117.630], ["M9", 616.000, 117.630]]
