# written by flow/top/post_pdn.tcl: 22 x 4 bumps at 30 um, 16 um pads
[power]
sources.VDD = [["M9", 28.000, 27.630], ["M9", 22.000, 27.630], ["M9", 16.000, 27.630], ["M9", 88.000, 27.630], ["M9", 82.000, 27.630], ["M9", 76.000, 27.630], ["M9", 148.000, 27.630], ["M9", 142.000, 27.630], ["M9", 136.000, 27.630], ["M9", 208.000, 27.630], ["M9", 202.000, 27.630], ["M9", 196.000, 27.630], ["M9", 268.000, 27.630], ["M9", 262.000, 27.630], ["M9", 256.000, 27.630], ["M9", 328.000, 27.630], ["M9", 322.000, 27.630], ["M9", 316.000, 27.630], ["M9", 388.000, 27.630], ["M9", 382.000, 27.630], ["M9", 376.000, 27.630], ["M9", 448.000, 27.630], ["M9", 442.000, 27.630], ["M9", 436.000, 27.630], ["M9", 508.000, 27.630], ["M9", 502.000, 27.630], ["M9", 496.000, 27.630], ["M9", 568.000, 27.630], ["M9", 562.000, 27.630], ["M9", 556.000, 27.630], ["M9", 628.000, 27.630], ["M9", 622.000, 27.630], ["M9", 616.000, 27.630], ["M9", 58.000, 57.630], ["M9", 52.000, 57.630], ["M9", 46.000, 57.630], ["M9", 118.000, 57.630], ["M9", 112.000, 57.630], ["M9", 106.000, 57.630], ["M9", 178.000, 57.630], ["M9", 172.000, 57.630], ["M9", 166.000, 57.630], ["M9", 238.000, 57.630], ["M9", 232.000, 57.630], ["M9", 226.000, 57.630], ["M9", 298.000, 57.630], ["M9", 292.000, 57.630], ["M9", 286.000, 57.630], ["M9", 358.000, 57.630], ["M9", 352.000, 57.630], ["M9", 346.000, 57.630], ["M9", 418.000, 57.630], ["M9", 412.000, 57.630], ["M9", 406.000, 57.630], ["M9", 478.000, 57.630], ["M9", 472.000, 57.630], ["M9", 466.000, 57.630], ["M9", 538.000, 57.630], ["M9", 532.000, 57.630], ["M9", 526.000, 57.630], ["M9", 598.000, 57.630], ["M9", 592.000, 57.630], ["M9", 586.000, 57.630], ["M9", 658.000, 57.630], ["M9", 652.000, 57.630], ["M9", 646.000, 57.630], ["M9", 28.000, 87.630], ["M9", 22.000, 87.630], ["M9", 16.000, 87.630], ["M9", 88.000, 87.630], ["M9", 82.000, 87.630], ["M9", 76.000, 87.630], ["M9", 148.000, 87.630], ["M9", 142.000, 87.630], ["M9", 136.000, 87.630], ["M9", 208.000, 87.630], ["M9", 202.000, 87.630], ["M9", 196.000, 87.630], ["M9", 268.000, 87.630], ["M9", 262.000, 87.630], ["M9", 256.000, 87.630], ["M9", 328.000, 87.630], ["M9", 322.000, 87.630], ["M9", 316.000, 87.630], ["M9", 388.000, 87.630], ["M9", 382.000, 87.630], ["M9", 376.000, 87.630], ["M9", 448.000, 87.630], ["M9", 442.000, 87.630], ["M9", 436.000, 87.630], ["M9", 508.000, 87.630], ["M9", 502.000, 87.630], ["M9", 496.000, 87.630], ["M9", 568.000, 87.630], ["M9", 562.000, 87.630], ["M9", 556.000, 87.630], ["M9", 628.000, 87.630], ["M9", 622.000, 87.630], ["M9", 616.000, 87.630], ["M9", 58.000, 117.630], ["M9", 52.000, 117.630], ["M9", 46.000, 117.630], ["M9", 118.000, 117.630], ["M9", 112.000, 117.630], ["M9", 106.000, 117.630], ["M9", 178.000, 117.630], ["M9", 172.000, 117.630], ["M9", 166.000, 117.630], ["M9", 238.000, 117.630], ["M9", 232.000, 117.630], ["M9", 226.000, 117.630], ["M9", 298.000, 117.630], ["M9", 292.000, 117.630], ["M9", 286.000, 117.630], ["M9", 358.000, 117.630], ["M9", 352.000, 117.630], ["M9", 346.000, 117.630], ["M9", 418.000, 117.630], ["M9", 412.000, 117.630], ["M9", 406.000, 117.630], ["M9", 478.000, 117.630], ["M9", 472.000, 117.630], ["M9", 466.000, 117.630], ["M9", 538.000, 117.630], ["M9", 532.000, 117.630], ["M9", 526.000, 117.630], ["M9", 598.000, 117.630], ["M9", 592.000, 117.630], ["M9", 586.000, 117.630], ["M9", 658.000, 117.630], ["M9", 652.000, 117.630], ["M9", 646.000, 117.630]]
sources.VSS = [["M9", 55.000, 27.630], ["M9", 49.000, 27.630], ["M9", 43.000, 27.630], ["M9", 115.000, 27.630], ["M9", 109.000, 27.630], ["M9", 103.000, 27.630], ["M9", 175.000, 27.630], ["M9", 169.000, 27.630], ["M9", 163.000, 27.630], ["M9", 235.000, 27.630], ["M9", 229.000, 27.630], ["M9", 223.000, 27.630], ["M9", 295.000, 27.630], ["M9", 289.000, 27.630], ["M9", 283.000, 27.630], ["M9", 355.000, 27.630], ["M9", 349.000, 27.630], ["M9", 343.000, 27.630], ["M9", 415.000, 27.630], ["M9", 409.000, 27.630], ["M9", 403.000, 27.630], ["M9", 475.000, 27.630], ["M9", 469.000, 27.630], ["M9", 463.000, 27.630], ["M9", 535.000, 27.630], ["M9", 529.000, 27.630], ["M9", 523.000, 27.630], ["M9", 595.000, 27.630], ["M9", 589.000, 27.630], ["M9", 583.000, 27.630], ["M9", 655.000, 27.630], ["M9", 649.000, 27.630], ["M9", 643.000, 27.630], ["M9", 25.000, 57.630], ["M9", 19.000, 57.630], ["M9", 13.000, 57.630], ["M9", 85.000, 57.630], ["M9", 79.000, 57.630], ["M9", 73.000, 57.630], ["M9", 145.000, 57.630], ["M9", 139.000, 57.630], ["M9", 133.000, 57.630], ["M9", 205.000, 57.630], ["M9", 199.000, 57.630], ["M9", 193.000, 57.630], ["M9", 265.000, 57.630], ["M9", 259.000, 57.630], ["M9", 253.000, 57.630], ["M9", 325.000, 57.630], ["M9", 319.000, 57.630], ["M9", 313.000, 57.630], ["M9", 385.000, 57.630], ["M9", 379.000, 57.630], ["M9", 373.000, 57.630], ["M9", 445.000, 57.630], ["M9", 439.000, 57.630], ["M9", 433.000, 57.630], ["M9", 505.000, 57.630], ["M9", 499.000, 57.630], ["M9", 493.000, 57.630], ["M9", 565.000, 57.630], ["M9", 559.000, 57.630], ["M9", 553.000, 57.630], ["M9", 625.000, 57.630], ["M9", 619.000, 57.630], ["M9", 613.000, 57.630], ["M9", 55.000, 87.630], ["M9", 49.000, 87.630], ["M9", 43.000, 87.630], ["M9", 115.000, 87.630], ["M9", 109.000, 87.630], ["M9", 103.000, 87.630], ["M9", 175.000, 87.630], ["M9", 169.000, 87.630], ["M9", 163.000, 87.630], ["M9", 235.000, 87.630], ["M9", 229.000, 87.630], ["M9", 223.000, 87.630], ["M9", 295.000, 87.630], ["M9", 289.000, 87.630], ["M9", 283.000, 87.630], ["M9", 355.000, 87.630], ["M9", 349.000, 87.630], ["M9", 343.000, 87.630], ["M9", 415.000, 87.630], ["M9", 409.000, 87.630], ["M9", 403.000, 87.630], ["M9", 475.000, 87.630], ["M9", 469.000, 87.630], ["M9", 463.000, 87.630], ["M9", 535.000, 87.630], ["M9", 529.000, 87.630], ["M9", 523.000, 87.630], ["M9", 595.000, 87.630], ["M9", 589.000, 87.630], ["M9", 583.000, 87.630], ["M9", 655.000, 87.630], ["M9", 649.000, 87.630], ["M9", 643.000, 87.630], ["M9", 25.000, 117.630], ["M9", 19.000, 117.630], ["M9", 13.000, 117.630], ["M9", 85.000, 117.630], ["M9", 79.000, 117.630], ["M9", 73.000, 117.630], ["M9", 145.000, 117.630], ["M9", 139.000, 117.630], ["M9", 133.000, 117.630], ["M9", 205.000, 117.630], ["M9", 199.000, 117.630], ["M9", 193.000, 117.630], ["M9", 265.000, 117.630], ["M9", 259.000, 117.630], ["M9", 253.000, 117.630], ["M9", 325.000, 117.630], ["M9", 319.000, 117.630], ["M9", 313.000, 117.630], ["M9", 385.000, 117.630], ["M9", 379.000, 117.630], ["M9", 373.000, 117.630], ["M9", 445.000, 117.630], ["M9", 439.000, 117.630], ["M9", 433.000, 117.630], ["M9", 505.000, 117.630], ["M9", 499.000, 117.630], ["M9", 493.000, 117.630], ["M9", 565.000, 117.630], ["M9", 559.000, 117.630], ["M9", 553.000, 117.630], ["M9", 625.000, 117.630], ["M9", 619.000, 117.630], ["M9", 613.000, 117.630]]
