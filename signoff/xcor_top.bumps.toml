# written by flow/top/post_pdn.tcl: 16 x 3 bumps at 40 um, 16 um pads
[power]
sources.VDD = [["M9", 46.000, 32.630], ["M9", 36.000, 32.630], ["M9", 126.000, 32.630], ["M9", 116.000, 32.630], ["M9", 206.000, 32.630], ["M9", 196.000, 32.630], ["M9", 286.000, 32.630], ["M9", 276.000, 32.630], ["M9", 366.000, 32.630], ["M9", 356.000, 32.630], ["M9", 446.000, 32.630], ["M9", 436.000, 32.630], ["M9", 526.000, 32.630], ["M9", 516.000, 32.630], ["M9", 606.000, 32.630], ["M9", 596.000, 32.630], ["M9", 86.000, 72.630], ["M9", 76.000, 72.630], ["M9", 166.000, 72.630], ["M9", 156.000, 72.630], ["M9", 246.000, 72.630], ["M9", 236.000, 72.630], ["M9", 326.000, 72.630], ["M9", 316.000, 72.630], ["M9", 406.000, 72.630], ["M9", 396.000, 72.630], ["M9", 486.000, 72.630], ["M9", 476.000, 72.630], ["M9", 566.000, 72.630], ["M9", 556.000, 72.630], ["M9", 646.000, 72.630], ["M9", 636.000, 72.630], ["M9", 46.000, 112.630], ["M9", 36.000, 112.630], ["M9", 126.000, 112.630], ["M9", 116.000, 112.630], ["M9", 206.000, 112.630], ["M9", 196.000, 112.630], ["M9", 286.000, 112.630], ["M9", 276.000, 112.630], ["M9", 366.000, 112.630], ["M9", 356.000, 112.630], ["M9", 446.000, 112.630], ["M9", 436.000, 112.630], ["M9", 526.000, 112.630], ["M9", 516.000, 112.630], ["M9", 606.000, 112.630], ["M9", 596.000, 112.630]]
sources.VSS = [["M9", 81.000, 32.630], ["M9", 71.000, 32.630], ["M9", 161.000, 32.630], ["M9", 151.000, 32.630], ["M9", 241.000, 32.630], ["M9", 231.000, 32.630], ["M9", 321.000, 32.630], ["M9", 311.000, 32.630], ["M9", 401.000, 32.630], ["M9", 391.000, 32.630], ["M9", 481.000, 32.630], ["M9", 471.000, 32.630], ["M9", 561.000, 32.630], ["M9", 551.000, 32.630], ["M9", 641.000, 32.630], ["M9", 631.000, 32.630], ["M9", 41.000, 72.630], ["M9", 31.000, 72.630], ["M9", 121.000, 72.630], ["M9", 111.000, 72.630], ["M9", 201.000, 72.630], ["M9", 191.000, 72.630], ["M9", 281.000, 72.630], ["M9", 271.000, 72.630], ["M9", 361.000, 72.630], ["M9", 351.000, 72.630], ["M9", 441.000, 72.630], ["M9", 431.000, 72.630], ["M9", 521.000, 72.630], ["M9", 511.000, 72.630], ["M9", 601.000, 72.630], ["M9", 591.000, 72.630], ["M9", 81.000, 112.630], ["M9", 71.000, 112.630], ["M9", 161.000, 112.630], ["M9", 151.000, 112.630], ["M9", 241.000, 112.630], ["M9", 231.000, 112.630], ["M9", 321.000, 112.630], ["M9", 311.000, 112.630], ["M9", 401.000, 112.630], ["M9", 391.000, 112.630], ["M9", 481.000, 112.630], ["M9", 471.000, 112.630], ["M9", 561.000, 112.630], ["M9", 551.000, 112.630], ["M9", 641.000, 112.630], ["M9", 631.000, 112.630]]
