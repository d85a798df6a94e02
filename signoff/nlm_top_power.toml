# Written by flow/nlm_top/bumps.py from build/nlm_top/final/nlm_top.def
# 16 um pads, 50 um apart on each rail, fed on the M9 straps beneath them
[power]
# VDD: 66 pads, 870 points
sources.VDD = [
    ["M9", 20.980, 10.480],
    ["M9", 20.980, 13.480],
    ["M9", 20.980, 16.480],
    ["M9", 20.980, 19.480],
    ["M9", 20.980, 22.480],
    ["M9", 15.580, 10.480],
    ["M9", 15.580, 13.480],
    ["M9", 15.580, 16.480],
    ["M9", 15.580, 19.480],
    ["M9", 15.580, 22.480],
    ["M9", 74.980, 10.480],
    ["M9", 74.980, 13.480],
    ["M9", 74.980, 16.480],
    ["M9", 74.980, 19.480],
    ["M9", 74.980, 22.480],
    ["M9", 69.580, 10.480],
    ["M9", 69.580, 13.480],
    ["M9", 69.580, 16.480],
    ["M9", 69.580, 19.480],
    ["M9", 69.580, 22.480],
    ["M9", 64.180, 10.480],
    ["M9", 64.180, 13.480],
    ["M9", 64.180, 16.480],
    ["M9", 64.180, 19.480],
    ["M9", 64.180, 22.480],
    ["M9", 123.580, 10.480],
    ["M9", 123.580, 13.480],
    ["M9", 123.580, 16.480],
    ["M9", 123.580, 19.480],
    ["M9", 123.580, 22.480],
    ["M9", 118.180, 10.480],
    ["M9", 118.180, 13.480],
    ["M9", 118.180, 16.480],
    ["M9", 118.180, 19.480],
    ["M9", 118.180, 22.480],
    ["M9", 112.780, 10.480],
    ["M9", 112.780, 13.480],
    ["M9", 112.780, 16.480],
    ["M9", 112.780, 19.480],
    ["M9", 112.780, 22.480],
    ["M9", 172.180, 10.480],
    ["M9", 172.180, 13.480],
    ["M9", 172.180, 16.480],
    ["M9", 172.180, 19.480],
    ["M9", 172.180, 22.480],
    ["M9", 166.780, 10.480],
    ["M9", 166.780, 13.480],
    ["M9", 166.780, 16.480],
    ["M9", 166.780, 19.480],
    ["M9", 166.780, 22.480],
    ["M9", 220.780, 10.480],
    ["M9", 220.780, 13.480],
    ["M9", 220.780, 16.480],
    ["M9", 220.780, 19.480],
    ["M9", 220.780, 22.480],
    ["M9", 215.380, 10.480],
    ["M9", 215.380, 13.480],
    ["M9", 215.380, 16.480],
    ["M9", 215.380, 19.480],
    ["M9", 215.380, 22.480],
    ["M9", 274.780, 10.480],
    ["M9", 274.780, 13.480],
    ["M9", 274.780, 16.480],
    ["M9", 274.780, 19.480],
    ["M9", 274.780, 22.480],
    ["M9", 269.380, 10.480],
    ["M9", 269.380, 13.480],
    ["M9", 269.380, 16.480],
    ["M9", 269.380, 19.480],
    ["M9", 269.380, 22.480],
    ["M9", 263.980, 10.480],
    ["M9", 263.980, 13.480],
    ["M9", 263.980, 16.480],
    ["M9", 263.980, 19.480],
    ["M9", 263.980, 22.480],
    ["M9", 323.380, 10.480],
    ["M9", 323.380, 13.480],
    ["M9", 323.380, 16.480],
    ["M9", 323.380, 19.480],
    ["M9", 323.380, 22.480],
    ["M9", 317.980, 10.480],
    ["M9", 317.980, 13.480],
    ["M9", 317.980, 16.480],
    ["M9", 317.980, 19.480],
    ["M9", 317.980, 22.480],
    ["M9", 312.580, 10.480],
    ["M9", 312.580, 13.480],
    ["M9", 312.580, 16.480],
    ["M9", 312.580, 19.480],
    ["M9", 312.580, 22.480],
    ["M9", 371.980, 10.480],
    ["M9", 371.980, 13.480],
    ["M9", 371.980, 16.480],
    ["M9", 371.980, 19.480],
    ["M9", 371.980, 22.480],
    ["M9", 366.580, 10.480],
    ["M9", 366.580, 13.480],
    ["M9", 366.580, 16.480],
    ["M9", 366.580, 19.480],
    ["M9", 366.580, 22.480],
    ["M9", 425.980, 10.480],
    ["M9", 425.980, 13.480],
    ["M9", 425.980, 16.480],
    ["M9", 425.980, 19.480],
    ["M9", 425.980, 22.480],
    ["M9", 420.580, 10.480],
    ["M9", 420.580, 13.480],
    ["M9", 420.580, 16.480],
    ["M9", 420.580, 19.480],
    ["M9", 420.580, 22.480],
    ["M9", 415.180, 10.480],
    ["M9", 415.180, 13.480],
    ["M9", 415.180, 16.480],
    ["M9", 415.180, 19.480],
    ["M9", 415.180, 22.480],
    ["M9", 474.580, 10.480],
    ["M9", 474.580, 13.480],
    ["M9", 474.580, 16.480],
    ["M9", 474.580, 19.480],
    ["M9", 474.580, 22.480],
    ["M9", 469.180, 10.480],
    ["M9", 469.180, 13.480],
    ["M9", 469.180, 16.480],
    ["M9", 469.180, 19.480],
    ["M9", 469.180, 22.480],
    ["M9", 463.780, 10.480],
    ["M9", 463.780, 13.480],
    ["M9", 463.780, 16.480],
    ["M9", 463.780, 19.480],
    ["M9", 463.780, 22.480],
    ["M9", 523.180, 10.480],
    ["M9", 523.180, 13.480],
    ["M9", 523.180, 16.480],
    ["M9", 523.180, 19.480],
    ["M9", 523.180, 22.480],
    ["M9", 517.780, 10.480],
    ["M9", 517.780, 13.480],
    ["M9", 517.780, 16.480],
    ["M9", 517.780, 19.480],
    ["M9", 517.780, 22.480],
    ["M9", 512.380, 10.480],
    ["M9", 512.380, 13.480],
    ["M9", 512.380, 16.480],
    ["M9", 512.380, 19.480],
    ["M9", 512.380, 22.480],
    ["M9", 20.980, 60.480],
    ["M9", 20.980, 63.480],
    ["M9", 20.980, 66.480],
    ["M9", 20.980, 69.480],
    ["M9", 20.980, 72.480],
    ["M9", 15.580, 60.480],
    ["M9", 15.580, 63.480],
    ["M9", 15.580, 66.480],
    ["M9", 15.580, 69.480],
    ["M9", 15.580, 72.480],
    ["M9", 74.980, 60.480],
    ["M9", 74.980, 63.480],
    ["M9", 74.980, 66.480],
    ["M9", 74.980, 69.480],
    ["M9", 74.980, 72.480],
    ["M9", 69.580, 60.480],
    ["M9", 69.580, 63.480],
    ["M9", 69.580, 66.480],
    ["M9", 69.580, 69.480],
    ["M9", 69.580, 72.480],
    ["M9", 64.180, 60.480],
    ["M9", 64.180, 63.480],
    ["M9", 64.180, 66.480],
    ["M9", 64.180, 69.480],
    ["M9", 64.180, 72.480],
    ["M9", 123.580, 60.480],
    ["M9", 123.580, 63.480],
    ["M9", 123.580, 66.480],
    ["M9", 123.580, 69.480],
    ["M9", 123.580, 72.480],
    ["M9", 118.180, 60.480],
    ["M9", 118.180, 63.480],
    ["M9", 118.180, 66.480],
    ["M9", 118.180, 69.480],
    ["M9", 118.180, 72.480],
    ["M9", 112.780, 60.480],
    ["M9", 112.780, 63.480],
    ["M9", 112.780, 66.480],
    ["M9", 112.780, 69.480],
    ["M9", 112.780, 72.480],
    ["M9", 172.180, 60.480],
    ["M9", 172.180, 63.480],
    ["M9", 172.180, 66.480],
    ["M9", 172.180, 69.480],
    ["M9", 172.180, 72.480],
    ["M9", 166.780, 60.480],
    ["M9", 166.780, 63.480],
    ["M9", 166.780, 66.480],
    ["M9", 166.780, 69.480],
    ["M9", 166.780, 72.480],
    ["M9", 220.780, 60.480],
    ["M9", 220.780, 63.480],
    ["M9", 220.780, 66.480],
    ["M9", 220.780, 69.480],
    ["M9", 220.780, 72.480],
    ["M9", 215.380, 60.480],
    ["M9", 215.380, 63.480],
    ["M9", 215.380, 66.480],
    ["M9", 215.380, 69.480],
    ["M9", 215.380, 72.480],
    ["M9", 274.780, 60.480],
    ["M9", 274.780, 63.480],
    ["M9", 274.780, 66.480],
    ["M9", 274.780, 69.480],
    ["M9", 274.780, 72.480],
    ["M9", 269.380, 60.480],
    ["M9", 269.380, 63.480],
    ["M9", 269.380, 66.480],
    ["M9", 269.380, 69.480],
    ["M9", 269.380, 72.480],
    ["M9", 263.980, 60.480],
    ["M9", 263.980, 63.480],
    ["M9", 263.980, 66.480],
    ["M9", 263.980, 69.480],
    ["M9", 263.980, 72.480],
    ["M9", 323.380, 60.480],
    ["M9", 323.380, 63.480],
    ["M9", 323.380, 66.480],
    ["M9", 323.380, 69.480],
    ["M9", 323.380, 72.480],
    ["M9", 317.980, 60.480],
    ["M9", 317.980, 63.480],
    ["M9", 317.980, 66.480],
    ["M9", 317.980, 69.480],
    ["M9", 317.980, 72.480],
    ["M9", 312.580, 60.480],
    ["M9", 312.580, 63.480],
    ["M9", 312.580, 66.480],
    ["M9", 312.580, 69.480],
    ["M9", 312.580, 72.480],
    ["M9", 371.980, 60.480],
    ["M9", 371.980, 63.480],
    ["M9", 371.980, 66.480],
    ["M9", 371.980, 69.480],
    ["M9", 371.980, 72.480],
    ["M9", 366.580, 60.480],
    ["M9", 366.580, 63.480],
    ["M9", 366.580, 66.480],
    ["M9", 366.580, 69.480],
    ["M9", 366.580, 72.480],
    ["M9", 425.980, 60.480],
    ["M9", 425.980, 63.480],
    ["M9", 425.980, 66.480],
    ["M9", 425.980, 69.480],
    ["M9", 425.980, 72.480],
    ["M9", 420.580, 60.480],
    ["M9", 420.580, 63.480],
    ["M9", 420.580, 66.480],
    ["M9", 420.580, 69.480],
    ["M9", 420.580, 72.480],
    ["M9", 415.180, 60.480],
    ["M9", 415.180, 63.480],
    ["M9", 415.180, 66.480],
    ["M9", 415.180, 69.480],
    ["M9", 415.180, 72.480],
    ["M9", 474.580, 60.480],
    ["M9", 474.580, 63.480],
    ["M9", 474.580, 66.480],
    ["M9", 474.580, 69.480],
    ["M9", 474.580, 72.480],
    ["M9", 469.180, 60.480],
    ["M9", 469.180, 63.480],
    ["M9", 469.180, 66.480],
    ["M9", 469.180, 69.480],
    ["M9", 469.180, 72.480],
    ["M9", 463.780, 60.480],
    ["M9", 463.780, 63.480],
    ["M9", 463.780, 66.480],
    ["M9", 463.780, 69.480],
    ["M9", 463.780, 72.480],
    ["M9", 523.180, 60.480],
    ["M9", 523.180, 63.480],
    ["M9", 523.180, 66.480],
    ["M9", 523.180, 69.480],
    ["M9", 523.180, 72.480],
    ["M9", 517.780, 60.480],
    ["M9", 517.780, 63.480],
    ["M9", 517.780, 66.480],
    ["M9", 517.780, 69.480],
    ["M9", 517.780, 72.480],
    ["M9", 512.380, 60.480],
    ["M9", 512.380, 63.480],
    ["M9", 512.380, 66.480],
    ["M9", 512.380, 69.480],
    ["M9", 512.380, 72.480],
    ["M9", 20.980, 110.480],
    ["M9", 20.980, 113.480],
    ["M9", 20.980, 116.480],
    ["M9", 20.980, 119.480],
    ["M9", 20.980, 122.480],
    ["M9", 15.580, 110.480],
    ["M9", 15.580, 113.480],
    ["M9", 15.580, 116.480],
    ["M9", 15.580, 119.480],
    ["M9", 15.580, 122.480],
    ["M9", 74.980, 110.480],
    ["M9", 74.980, 113.480],
    ["M9", 74.980, 116.480],
    ["M9", 74.980, 119.480],
    ["M9", 74.980, 122.480],
    ["M9", 69.580, 110.480],
    ["M9", 69.580, 113.480],
    ["M9", 69.580, 116.480],
    ["M9", 69.580, 119.480],
    ["M9", 69.580, 122.480],
    ["M9", 64.180, 110.480],
    ["M9", 64.180, 113.480],
    ["M9", 64.180, 116.480],
    ["M9", 64.180, 119.480],
    ["M9", 64.180, 122.480],
    ["M9", 123.580, 110.480],
    ["M9", 123.580, 113.480],
    ["M9", 123.580, 116.480],
    ["M9", 123.580, 119.480],
    ["M9", 123.580, 122.480],
    ["M9", 118.180, 110.480],
    ["M9", 118.180, 113.480],
    ["M9", 118.180, 116.480],
    ["M9", 118.180, 119.480],
    ["M9", 118.180, 122.480],
    ["M9", 112.780, 110.480],
    ["M9", 112.780, 113.480],
    ["M9", 112.780, 116.480],
    ["M9", 112.780, 119.480],
    ["M9", 112.780, 122.480],
    ["M9", 172.180, 110.480],
    ["M9", 172.180, 113.480],
    ["M9", 172.180, 116.480],
    ["M9", 172.180, 119.480],
    ["M9", 172.180, 122.480],
    ["M9", 166.780, 110.480],
    ["M9", 166.780, 113.480],
    ["M9", 166.780, 116.480],
    ["M9", 166.780, 119.480],
    ["M9", 166.780, 122.480],
    ["M9", 220.780, 110.480],
    ["M9", 220.780, 113.480],
    ["M9", 220.780, 116.480],
    ["M9", 220.780, 119.480],
    ["M9", 220.780, 122.480],
    ["M9", 215.380, 110.480],
    ["M9", 215.380, 113.480],
    ["M9", 215.380, 116.480],
    ["M9", 215.380, 119.480],
    ["M9", 215.380, 122.480],
    ["M9", 274.780, 110.480],
    ["M9", 274.780, 113.480],
    ["M9", 274.780, 116.480],
    ["M9", 274.780, 119.480],
    ["M9", 274.780, 122.480],
    ["M9", 269.380, 110.480],
    ["M9", 269.380, 113.480],
    ["M9", 269.380, 116.480],
    ["M9", 269.380, 119.480],
    ["M9", 269.380, 122.480],
    ["M9", 263.980, 110.480],
    ["M9", 263.980, 113.480],
    ["M9", 263.980, 116.480],
    ["M9", 263.980, 119.480],
    ["M9", 263.980, 122.480],
    ["M9", 323.380, 110.480],
    ["M9", 323.380, 113.480],
    ["M9", 323.380, 116.480],
    ["M9", 323.380, 119.480],
    ["M9", 323.380, 122.480],
    ["M9", 317.980, 110.480],
    ["M9", 317.980, 113.480],
    ["M9", 317.980, 116.480],
    ["M9", 317.980, 119.480],
    ["M9", 317.980, 122.480],
    ["M9", 312.580, 110.480],
    ["M9", 312.580, 113.480],
    ["M9", 312.580, 116.480],
    ["M9", 312.580, 119.480],
    ["M9", 312.580, 122.480],
    ["M9", 371.980, 110.480],
    ["M9", 371.980, 113.480],
    ["M9", 371.980, 116.480],
    ["M9", 371.980, 119.480],
    ["M9", 371.980, 122.480],
    ["M9", 366.580, 110.480],
    ["M9", 366.580, 113.480],
    ["M9", 366.580, 116.480],
    ["M9", 366.580, 119.480],
    ["M9", 366.580, 122.480],
    ["M9", 425.980, 110.480],
    ["M9", 425.980, 113.480],
    ["M9", 425.980, 116.480],
    ["M9", 425.980, 119.480],
    ["M9", 425.980, 122.480],
    ["M9", 420.580, 110.480],
    ["M9", 420.580, 113.480],
    ["M9", 420.580, 116.480],
    ["M9", 420.580, 119.480],
    ["M9", 420.580, 122.480],
    ["M9", 415.180, 110.480],
    ["M9", 415.180, 113.480],
    ["M9", 415.180, 116.480],
    ["M9", 415.180, 119.480],
    ["M9", 415.180, 122.480],
    ["M9", 474.580, 110.480],
    ["M9", 474.580, 113.480],
    ["M9", 474.580, 116.480],
    ["M9", 474.580, 119.480],
    ["M9", 474.580, 122.480],
    ["M9", 469.180, 110.480],
    ["M9", 469.180, 113.480],
    ["M9", 469.180, 116.480],
    ["M9", 469.180, 119.480],
    ["M9", 469.180, 122.480],
    ["M9", 463.780, 110.480],
    ["M9", 463.780, 113.480],
    ["M9", 463.780, 116.480],
    ["M9", 463.780, 119.480],
    ["M9", 463.780, 122.480],
    ["M9", 523.180, 110.480],
    ["M9", 523.180, 113.480],
    ["M9", 523.180, 116.480],
    ["M9", 523.180, 119.480],
    ["M9", 523.180, 122.480],
    ["M9", 517.780, 110.480],
    ["M9", 517.780, 113.480],
    ["M9", 517.780, 116.480],
    ["M9", 517.780, 119.480],
    ["M9", 517.780, 122.480],
    ["M9", 512.380, 110.480],
    ["M9", 512.380, 113.480],
    ["M9", 512.380, 116.480],
    ["M9", 512.380, 119.480],
    ["M9", 512.380, 122.480],
    ["M9", 20.980, 160.480],
    ["M9", 20.980, 163.480],
    ["M9", 20.980, 166.480],
    ["M9", 20.980, 169.480],
    ["M9", 20.980, 172.480],
    ["M9", 15.580, 160.480],
    ["M9", 15.580, 163.480],
    ["M9", 15.580, 166.480],
    ["M9", 15.580, 169.480],
    ["M9", 15.580, 172.480],
    ["M9", 74.980, 160.480],
    ["M9", 74.980, 163.480],
    ["M9", 74.980, 166.480],
    ["M9", 74.980, 169.480],
    ["M9", 74.980, 172.480],
    ["M9", 69.580, 160.480],
    ["M9", 69.580, 163.480],
    ["M9", 69.580, 166.480],
    ["M9", 69.580, 169.480],
    ["M9", 69.580, 172.480],
    ["M9", 64.180, 160.480],
    ["M9", 64.180, 163.480],
    ["M9", 64.180, 166.480],
    ["M9", 64.180, 169.480],
    ["M9", 64.180, 172.480],
    ["M9", 123.580, 160.480],
    ["M9", 123.580, 163.480],
    ["M9", 123.580, 166.480],
    ["M9", 123.580, 169.480],
    ["M9", 123.580, 172.480],
    ["M9", 118.180, 160.480],
    ["M9", 118.180, 163.480],
    ["M9", 118.180, 166.480],
    ["M9", 118.180, 169.480],
    ["M9", 118.180, 172.480],
    ["M9", 112.780, 160.480],
    ["M9", 112.780, 163.480],
    ["M9", 112.780, 166.480],
    ["M9", 112.780, 169.480],
    ["M9", 112.780, 172.480],
    ["M9", 172.180, 160.480],
    ["M9", 172.180, 163.480],
    ["M9", 172.180, 166.480],
    ["M9", 172.180, 169.480],
    ["M9", 172.180, 172.480],
    ["M9", 166.780, 160.480],
    ["M9", 166.780, 163.480],
    ["M9", 166.780, 166.480],
    ["M9", 166.780, 169.480],
    ["M9", 166.780, 172.480],
    ["M9", 220.780, 160.480],
    ["M9", 220.780, 163.480],
    ["M9", 220.780, 166.480],
    ["M9", 220.780, 169.480],
    ["M9", 220.780, 172.480],
    ["M9", 215.380, 160.480],
    ["M9", 215.380, 163.480],
    ["M9", 215.380, 166.480],
    ["M9", 215.380, 169.480],
    ["M9", 215.380, 172.480],
    ["M9", 274.780, 160.480],
    ["M9", 274.780, 163.480],
    ["M9", 274.780, 166.480],
    ["M9", 274.780, 169.480],
    ["M9", 274.780, 172.480],
    ["M9", 269.380, 160.480],
    ["M9", 269.380, 163.480],
    ["M9", 269.380, 166.480],
    ["M9", 269.380, 169.480],
    ["M9", 269.380, 172.480],
    ["M9", 263.980, 160.480],
    ["M9", 263.980, 163.480],
    ["M9", 263.980, 166.480],
    ["M9", 263.980, 169.480],
    ["M9", 263.980, 172.480],
    ["M9", 323.380, 160.480],
    ["M9", 323.380, 163.480],
    ["M9", 323.380, 166.480],
    ["M9", 323.380, 169.480],
    ["M9", 323.380, 172.480],
    ["M9", 317.980, 160.480],
    ["M9", 317.980, 163.480],
    ["M9", 317.980, 166.480],
    ["M9", 317.980, 169.480],
    ["M9", 317.980, 172.480],
    ["M9", 312.580, 160.480],
    ["M9", 312.580, 163.480],
    ["M9", 312.580, 166.480],
    ["M9", 312.580, 169.480],
    ["M9", 312.580, 172.480],
    ["M9", 371.980, 160.480],
    ["M9", 371.980, 163.480],
    ["M9", 371.980, 166.480],
    ["M9", 371.980, 169.480],
    ["M9", 371.980, 172.480],
    ["M9", 366.580, 160.480],
    ["M9", 366.580, 163.480],
    ["M9", 366.580, 166.480],
    ["M9", 366.580, 169.480],
    ["M9", 366.580, 172.480],
    ["M9", 425.980, 160.480],
    ["M9", 425.980, 163.480],
    ["M9", 425.980, 166.480],
    ["M9", 425.980, 169.480],
    ["M9", 425.980, 172.480],
    ["M9", 420.580, 160.480],
    ["M9", 420.580, 163.480],
    ["M9", 420.580, 166.480],
    ["M9", 420.580, 169.480],
    ["M9", 420.580, 172.480],
    ["M9", 415.180, 160.480],
    ["M9", 415.180, 163.480],
    ["M9", 415.180, 166.480],
    ["M9", 415.180, 169.480],
    ["M9", 415.180, 172.480],
    ["M9", 474.580, 160.480],
    ["M9", 474.580, 163.480],
    ["M9", 474.580, 166.480],
    ["M9", 474.580, 169.480],
    ["M9", 474.580, 172.480],
    ["M9", 469.180, 160.480],
    ["M9", 469.180, 163.480],
    ["M9", 469.180, 166.480],
    ["M9", 469.180, 169.480],
    ["M9", 469.180, 172.480],
    ["M9", 463.780, 160.480],
    ["M9", 463.780, 163.480],
    ["M9", 463.780, 166.480],
    ["M9", 463.780, 169.480],
    ["M9", 463.780, 172.480],
    ["M9", 523.180, 160.480],
    ["M9", 523.180, 163.480],
    ["M9", 523.180, 166.480],
    ["M9", 523.180, 169.480],
    ["M9", 523.180, 172.480],
    ["M9", 517.780, 160.480],
    ["M9", 517.780, 163.480],
    ["M9", 517.780, 166.480],
    ["M9", 517.780, 169.480],
    ["M9", 517.780, 172.480],
    ["M9", 512.380, 160.480],
    ["M9", 512.380, 163.480],
    ["M9", 512.380, 166.480],
    ["M9", 512.380, 169.480],
    ["M9", 512.380, 172.480],
    ["M9", 20.980, 210.480],
    ["M9", 20.980, 213.480],
    ["M9", 20.980, 216.480],
    ["M9", 20.980, 219.480],
    ["M9", 20.980, 222.480],
    ["M9", 15.580, 210.480],
    ["M9", 15.580, 213.480],
    ["M9", 15.580, 216.480],
    ["M9", 15.580, 219.480],
    ["M9", 15.580, 222.480],
    ["M9", 74.980, 210.480],
    ["M9", 74.980, 213.480],
    ["M9", 74.980, 216.480],
    ["M9", 74.980, 219.480],
    ["M9", 74.980, 222.480],
    ["M9", 69.580, 210.480],
    ["M9", 69.580, 213.480],
    ["M9", 69.580, 216.480],
    ["M9", 69.580, 219.480],
    ["M9", 69.580, 222.480],
    ["M9", 64.180, 210.480],
    ["M9", 64.180, 213.480],
    ["M9", 64.180, 216.480],
    ["M9", 64.180, 219.480],
    ["M9", 64.180, 222.480],
    ["M9", 123.580, 210.480],
    ["M9", 123.580, 213.480],
    ["M9", 123.580, 216.480],
    ["M9", 123.580, 219.480],
    ["M9", 123.580, 222.480],
    ["M9", 118.180, 210.480],
    ["M9", 118.180, 213.480],
    ["M9", 118.180, 216.480],
    ["M9", 118.180, 219.480],
    ["M9", 118.180, 222.480],
    ["M9", 112.780, 210.480],
    ["M9", 112.780, 213.480],
    ["M9", 112.780, 216.480],
    ["M9", 112.780, 219.480],
    ["M9", 112.780, 222.480],
    ["M9", 172.180, 210.480],
    ["M9", 172.180, 213.480],
    ["M9", 172.180, 216.480],
    ["M9", 172.180, 219.480],
    ["M9", 172.180, 222.480],
    ["M9", 166.780, 210.480],
    ["M9", 166.780, 213.480],
    ["M9", 166.780, 216.480],
    ["M9", 166.780, 219.480],
    ["M9", 166.780, 222.480],
    ["M9", 220.780, 210.480],
    ["M9", 220.780, 213.480],
    ["M9", 220.780, 216.480],
    ["M9", 220.780, 219.480],
    ["M9", 220.780, 222.480],
    ["M9", 215.380, 210.480],
    ["M9", 215.380, 213.480],
    ["M9", 215.380, 216.480],
    ["M9", 215.380, 219.480],
    ["M9", 215.380, 222.480],
    ["M9", 274.780, 210.480],
    ["M9", 274.780, 213.480],
    ["M9", 274.780, 216.480],
    ["M9", 274.780, 219.480],
    ["M9", 274.780, 222.480],
    ["M9", 269.380, 210.480],
    ["M9", 269.380, 213.480],
    ["M9", 269.380, 216.480],
    ["M9", 269.380, 219.480],
    ["M9", 269.380, 222.480],
    ["M9", 263.980, 210.480],
    ["M9", 263.980, 213.480],
    ["M9", 263.980, 216.480],
    ["M9", 263.980, 219.480],
    ["M9", 263.980, 222.480],
    ["M9", 323.380, 210.480],
    ["M9", 323.380, 213.480],
    ["M9", 323.380, 216.480],
    ["M9", 323.380, 219.480],
    ["M9", 323.380, 222.480],
    ["M9", 317.980, 210.480],
    ["M9", 317.980, 213.480],
    ["M9", 317.980, 216.480],
    ["M9", 317.980, 219.480],
    ["M9", 317.980, 222.480],
    ["M9", 312.580, 210.480],
    ["M9", 312.580, 213.480],
    ["M9", 312.580, 216.480],
    ["M9", 312.580, 219.480],
    ["M9", 312.580, 222.480],
    ["M9", 371.980, 210.480],
    ["M9", 371.980, 213.480],
    ["M9", 371.980, 216.480],
    ["M9", 371.980, 219.480],
    ["M9", 371.980, 222.480],
    ["M9", 366.580, 210.480],
    ["M9", 366.580, 213.480],
    ["M9", 366.580, 216.480],
    ["M9", 366.580, 219.480],
    ["M9", 366.580, 222.480],
    ["M9", 425.980, 210.480],
    ["M9", 425.980, 213.480],
    ["M9", 425.980, 216.480],
    ["M9", 425.980, 219.480],
    ["M9", 425.980, 222.480],
    ["M9", 420.580, 210.480],
    ["M9", 420.580, 213.480],
    ["M9", 420.580, 216.480],
    ["M9", 420.580, 219.480],
    ["M9", 420.580, 222.480],
    ["M9", 415.180, 210.480],
    ["M9", 415.180, 213.480],
    ["M9", 415.180, 216.480],
    ["M9", 415.180, 219.480],
    ["M9", 415.180, 222.480],
    ["M9", 474.580, 210.480],
    ["M9", 474.580, 213.480],
    ["M9", 474.580, 216.480],
    ["M9", 474.580, 219.480],
    ["M9", 474.580, 222.480],
    ["M9", 469.180, 210.480],
    ["M9", 469.180, 213.480],
    ["M9", 469.180, 216.480],
    ["M9", 469.180, 219.480],
    ["M9", 469.180, 222.480],
    ["M9", 463.780, 210.480],
    ["M9", 463.780, 213.480],
    ["M9", 463.780, 216.480],
    ["M9", 463.780, 219.480],
    ["M9", 463.780, 222.480],
    ["M9", 523.180, 210.480],
    ["M9", 523.180, 213.480],
    ["M9", 523.180, 216.480],
    ["M9", 523.180, 219.480],
    ["M9", 523.180, 222.480],
    ["M9", 517.780, 210.480],
    ["M9", 517.780, 213.480],
    ["M9", 517.780, 216.480],
    ["M9", 517.780, 219.480],
    ["M9", 517.780, 222.480],
    ["M9", 512.380, 210.480],
    ["M9", 512.380, 213.480],
    ["M9", 512.380, 216.480],
    ["M9", 512.380, 219.480],
    ["M9", 512.380, 222.480],
    ["M9", 20.980, 260.480],
    ["M9", 20.980, 263.480],
    ["M9", 20.980, 266.480],
    ["M9", 20.980, 269.480],
    ["M9", 20.980, 272.480],
    ["M9", 15.580, 260.480],
    ["M9", 15.580, 263.480],
    ["M9", 15.580, 266.480],
    ["M9", 15.580, 269.480],
    ["M9", 15.580, 272.480],
    ["M9", 74.980, 260.480],
    ["M9", 74.980, 263.480],
    ["M9", 74.980, 266.480],
    ["M9", 74.980, 269.480],
    ["M9", 74.980, 272.480],
    ["M9", 69.580, 260.480],
    ["M9", 69.580, 263.480],
    ["M9", 69.580, 266.480],
    ["M9", 69.580, 269.480],
    ["M9", 69.580, 272.480],
    ["M9", 64.180, 260.480],
    ["M9", 64.180, 263.480],
    ["M9", 64.180, 266.480],
    ["M9", 64.180, 269.480],
    ["M9", 64.180, 272.480],
    ["M9", 123.580, 260.480],
    ["M9", 123.580, 263.480],
    ["M9", 123.580, 266.480],
    ["M9", 123.580, 269.480],
    ["M9", 123.580, 272.480],
    ["M9", 118.180, 260.480],
    ["M9", 118.180, 263.480],
    ["M9", 118.180, 266.480],
    ["M9", 118.180, 269.480],
    ["M9", 118.180, 272.480],
    ["M9", 112.780, 260.480],
    ["M9", 112.780, 263.480],
    ["M9", 112.780, 266.480],
    ["M9", 112.780, 269.480],
    ["M9", 112.780, 272.480],
    ["M9", 172.180, 260.480],
    ["M9", 172.180, 263.480],
    ["M9", 172.180, 266.480],
    ["M9", 172.180, 269.480],
    ["M9", 172.180, 272.480],
    ["M9", 166.780, 260.480],
    ["M9", 166.780, 263.480],
    ["M9", 166.780, 266.480],
    ["M9", 166.780, 269.480],
    ["M9", 166.780, 272.480],
    ["M9", 220.780, 260.480],
    ["M9", 220.780, 263.480],
    ["M9", 220.780, 266.480],
    ["M9", 220.780, 269.480],
    ["M9", 220.780, 272.480],
    ["M9", 215.380, 260.480],
    ["M9", 215.380, 263.480],
    ["M9", 215.380, 266.480],
    ["M9", 215.380, 269.480],
    ["M9", 215.380, 272.480],
    ["M9", 274.780, 260.480],
    ["M9", 274.780, 263.480],
    ["M9", 274.780, 266.480],
    ["M9", 274.780, 269.480],
    ["M9", 274.780, 272.480],
    ["M9", 269.380, 260.480],
    ["M9", 269.380, 263.480],
    ["M9", 269.380, 266.480],
    ["M9", 269.380, 269.480],
    ["M9", 269.380, 272.480],
    ["M9", 263.980, 260.480],
    ["M9", 263.980, 263.480],
    ["M9", 263.980, 266.480],
    ["M9", 263.980, 269.480],
    ["M9", 263.980, 272.480],
    ["M9", 323.380, 260.480],
    ["M9", 323.380, 263.480],
    ["M9", 323.380, 266.480],
    ["M9", 323.380, 269.480],
    ["M9", 323.380, 272.480],
    ["M9", 317.980, 260.480],
    ["M9", 317.980, 263.480],
    ["M9", 317.980, 266.480],
    ["M9", 317.980, 269.480],
    ["M9", 317.980, 272.480],
    ["M9", 312.580, 260.480],
    ["M9", 312.580, 263.480],
    ["M9", 312.580, 266.480],
    ["M9", 312.580, 269.480],
    ["M9", 312.580, 272.480],
    ["M9", 371.980, 260.480],
    ["M9", 371.980, 263.480],
    ["M9", 371.980, 266.480],
    ["M9", 371.980, 269.480],
    ["M9", 371.980, 272.480],
    ["M9", 366.580, 260.480],
    ["M9", 366.580, 263.480],
    ["M9", 366.580, 266.480],
    ["M9", 366.580, 269.480],
    ["M9", 366.580, 272.480],
    ["M9", 425.980, 260.480],
    ["M9", 425.980, 263.480],
    ["M9", 425.980, 266.480],
    ["M9", 425.980, 269.480],
    ["M9", 425.980, 272.480],
    ["M9", 420.580, 260.480],
    ["M9", 420.580, 263.480],
    ["M9", 420.580, 266.480],
    ["M9", 420.580, 269.480],
    ["M9", 420.580, 272.480],
    ["M9", 415.180, 260.480],
    ["M9", 415.180, 263.480],
    ["M9", 415.180, 266.480],
    ["M9", 415.180, 269.480],
    ["M9", 415.180, 272.480],
    ["M9", 474.580, 260.480],
    ["M9", 474.580, 263.480],
    ["M9", 474.580, 266.480],
    ["M9", 474.580, 269.480],
    ["M9", 474.580, 272.480],
    ["M9", 469.180, 260.480],
    ["M9", 469.180, 263.480],
    ["M9", 469.180, 266.480],
    ["M9", 469.180, 269.480],
    ["M9", 469.180, 272.480],
    ["M9", 463.780, 260.480],
    ["M9", 463.780, 263.480],
    ["M9", 463.780, 266.480],
    ["M9", 463.780, 269.480],
    ["M9", 463.780, 272.480],
    ["M9", 523.180, 260.480],
    ["M9", 523.180, 263.480],
    ["M9", 523.180, 266.480],
    ["M9", 523.180, 269.480],
    ["M9", 523.180, 272.480],
    ["M9", 517.780, 260.480],
    ["M9", 517.780, 263.480],
    ["M9", 517.780, 266.480],
    ["M9", 517.780, 269.480],
    ["M9", 517.780, 272.480],
    ["M9", 512.380, 260.480],
    ["M9", 512.380, 263.480],
    ["M9", 512.380, 266.480],
    ["M9", 512.380, 269.480],
    ["M9", 512.380, 272.480],
]
# VSS: 50 pads, 650 points
sources.VSS = [
    ["M9", 61.480, 47.980],
    ["M9", 61.480, 50.980],
    ["M9", 61.480, 53.980],
    ["M9", 61.480, 56.980],
    ["M9", 61.480, 59.980],
    ["M9", 56.080, 47.980],
    ["M9", 56.080, 50.980],
    ["M9", 56.080, 53.980],
    ["M9", 56.080, 56.980],
    ["M9", 56.080, 59.980],
    ["M9", 50.680, 47.980],
    ["M9", 50.680, 50.980],
    ["M9", 50.680, 53.980],
    ["M9", 50.680, 56.980],
    ["M9", 50.680, 59.980],
    ["M9", 110.080, 47.980],
    ["M9", 110.080, 50.980],
    ["M9", 110.080, 53.980],
    ["M9", 110.080, 56.980],
    ["M9", 110.080, 59.980],
    ["M9", 104.680, 47.980],
    ["M9", 104.680, 50.980],
    ["M9", 104.680, 53.980],
    ["M9", 104.680, 56.980],
    ["M9", 104.680, 59.980],
    ["M9", 99.280, 47.980],
    ["M9", 99.280, 50.980],
    ["M9", 99.280, 53.980],
    ["M9", 99.280, 56.980],
    ["M9", 99.280, 59.980],
    ["M9", 158.680, 47.980],
    ["M9", 158.680, 50.980],
    ["M9", 158.680, 53.980],
    ["M9", 158.680, 56.980],
    ["M9", 158.680, 59.980],
    ["M9", 153.280, 47.980],
    ["M9", 153.280, 50.980],
    ["M9", 153.280, 53.980],
    ["M9", 153.280, 56.980],
    ["M9", 153.280, 59.980],
    ["M9", 212.680, 47.980],
    ["M9", 212.680, 50.980],
    ["M9", 212.680, 53.980],
    ["M9", 212.680, 56.980],
    ["M9", 212.680, 59.980],
    ["M9", 207.280, 47.980],
    ["M9", 207.280, 50.980],
    ["M9", 207.280, 53.980],
    ["M9", 207.280, 56.980],
    ["M9", 207.280, 59.980],
    ["M9", 201.880, 47.980],
    ["M9", 201.880, 50.980],
    ["M9", 201.880, 53.980],
    ["M9", 201.880, 56.980],
    ["M9", 201.880, 59.980],
    ["M9", 261.280, 47.980],
    ["M9", 261.280, 50.980],
    ["M9", 261.280, 53.980],
    ["M9", 261.280, 56.980],
    ["M9", 261.280, 59.980],
    ["M9", 255.880, 47.980],
    ["M9", 255.880, 50.980],
    ["M9", 255.880, 53.980],
    ["M9", 255.880, 56.980],
    ["M9", 255.880, 59.980],
    ["M9", 250.480, 47.980],
    ["M9", 250.480, 50.980],
    ["M9", 250.480, 53.980],
    ["M9", 250.480, 56.980],
    ["M9", 250.480, 59.980],
    ["M9", 309.880, 47.980],
    ["M9", 309.880, 50.980],
    ["M9", 309.880, 53.980],
    ["M9", 309.880, 56.980],
    ["M9", 309.880, 59.980],
    ["M9", 304.480, 47.980],
    ["M9", 304.480, 50.980],
    ["M9", 304.480, 53.980],
    ["M9", 304.480, 56.980],
    ["M9", 304.480, 59.980],
    ["M9", 358.480, 47.980],
    ["M9", 358.480, 50.980],
    ["M9", 358.480, 53.980],
    ["M9", 358.480, 56.980],
    ["M9", 358.480, 59.980],
    ["M9", 353.080, 47.980],
    ["M9", 353.080, 50.980],
    ["M9", 353.080, 53.980],
    ["M9", 353.080, 56.980],
    ["M9", 353.080, 59.980],
    ["M9", 412.480, 47.980],
    ["M9", 412.480, 50.980],
    ["M9", 412.480, 53.980],
    ["M9", 412.480, 56.980],
    ["M9", 412.480, 59.980],
    ["M9", 407.080, 47.980],
    ["M9", 407.080, 50.980],
    ["M9", 407.080, 53.980],
    ["M9", 407.080, 56.980],
    ["M9", 407.080, 59.980],
    ["M9", 401.680, 47.980],
    ["M9", 401.680, 50.980],
    ["M9", 401.680, 53.980],
    ["M9", 401.680, 56.980],
    ["M9", 401.680, 59.980],
    ["M9", 461.080, 47.980],
    ["M9", 461.080, 50.980],
    ["M9", 461.080, 53.980],
    ["M9", 461.080, 56.980],
    ["M9", 461.080, 59.980],
    ["M9", 455.680, 47.980],
    ["M9", 455.680, 50.980],
    ["M9", 455.680, 53.980],
    ["M9", 455.680, 56.980],
    ["M9", 455.680, 59.980],
    ["M9", 450.280, 47.980],
    ["M9", 450.280, 50.980],
    ["M9", 450.280, 53.980],
    ["M9", 450.280, 56.980],
    ["M9", 450.280, 59.980],
    ["M9", 509.680, 47.980],
    ["M9", 509.680, 50.980],
    ["M9", 509.680, 53.980],
    ["M9", 509.680, 56.980],
    ["M9", 509.680, 59.980],
    ["M9", 504.280, 47.980],
    ["M9", 504.280, 50.980],
    ["M9", 504.280, 53.980],
    ["M9", 504.280, 56.980],
    ["M9", 504.280, 59.980],
    ["M9", 61.480, 97.980],
    ["M9", 61.480, 100.980],
    ["M9", 61.480, 103.980],
    ["M9", 61.480, 106.980],
    ["M9", 61.480, 109.980],
    ["M9", 56.080, 97.980],
    ["M9", 56.080, 100.980],
    ["M9", 56.080, 103.980],
    ["M9", 56.080, 106.980],
    ["M9", 56.080, 109.980],
    ["M9", 50.680, 97.980],
    ["M9", 50.680, 100.980],
    ["M9", 50.680, 103.980],
    ["M9", 50.680, 106.980],
    ["M9", 50.680, 109.980],
    ["M9", 110.080, 97.980],
    ["M9", 110.080, 100.980],
    ["M9", 110.080, 103.980],
    ["M9", 110.080, 106.980],
    ["M9", 110.080, 109.980],
    ["M9", 104.680, 97.980],
    ["M9", 104.680, 100.980],
    ["M9", 104.680, 103.980],
    ["M9", 104.680, 106.980],
    ["M9", 104.680, 109.980],
    ["M9", 99.280, 97.980],
    ["M9", 99.280, 100.980],
    ["M9", 99.280, 103.980],
    ["M9", 99.280, 106.980],
    ["M9", 99.280, 109.980],
    ["M9", 158.680, 97.980],
    ["M9", 158.680, 100.980],
    ["M9", 158.680, 103.980],
    ["M9", 158.680, 106.980],
    ["M9", 158.680, 109.980],
    ["M9", 153.280, 97.980],
    ["M9", 153.280, 100.980],
    ["M9", 153.280, 103.980],
    ["M9", 153.280, 106.980],
    ["M9", 153.280, 109.980],
    ["M9", 212.680, 97.980],
    ["M9", 212.680, 100.980],
    ["M9", 212.680, 103.980],
    ["M9", 212.680, 106.980],
    ["M9", 212.680, 109.980],
    ["M9", 207.280, 97.980],
    ["M9", 207.280, 100.980],
    ["M9", 207.280, 103.980],
    ["M9", 207.280, 106.980],
    ["M9", 207.280, 109.980],
    ["M9", 201.880, 97.980],
    ["M9", 201.880, 100.980],
    ["M9", 201.880, 103.980],
    ["M9", 201.880, 106.980],
    ["M9", 201.880, 109.980],
    ["M9", 261.280, 97.980],
    ["M9", 261.280, 100.980],
    ["M9", 261.280, 103.980],
    ["M9", 261.280, 106.980],
    ["M9", 261.280, 109.980],
    ["M9", 255.880, 97.980],
    ["M9", 255.880, 100.980],
    ["M9", 255.880, 103.980],
    ["M9", 255.880, 106.980],
    ["M9", 255.880, 109.980],
    ["M9", 250.480, 97.980],
    ["M9", 250.480, 100.980],
    ["M9", 250.480, 103.980],
    ["M9", 250.480, 106.980],
    ["M9", 250.480, 109.980],
    ["M9", 309.880, 97.980],
    ["M9", 309.880, 100.980],
    ["M9", 309.880, 103.980],
    ["M9", 309.880, 106.980],
    ["M9", 309.880, 109.980],
    ["M9", 304.480, 97.980],
    ["M9", 304.480, 100.980],
    ["M9", 304.480, 103.980],
    ["M9", 304.480, 106.980],
    ["M9", 304.480, 109.980],
    ["M9", 358.480, 97.980],
    ["M9", 358.480, 100.980],
    ["M9", 358.480, 103.980],
    ["M9", 358.480, 106.980],
    ["M9", 358.480, 109.980],
    ["M9", 353.080, 97.980],
    ["M9", 353.080, 100.980],
    ["M9", 353.080, 103.980],
    ["M9", 353.080, 106.980],
    ["M9", 353.080, 109.980],
    ["M9", 412.480, 97.980],
    ["M9", 412.480, 100.980],
    ["M9", 412.480, 103.980],
    ["M9", 412.480, 106.980],
    ["M9", 412.480, 109.980],
    ["M9", 407.080, 97.980],
    ["M9", 407.080, 100.980],
    ["M9", 407.080, 103.980],
    ["M9", 407.080, 106.980],
    ["M9", 407.080, 109.980],
    ["M9", 401.680, 97.980],
    ["M9", 401.680, 100.980],
    ["M9", 401.680, 103.980],
    ["M9", 401.680, 106.980],
    ["M9", 401.680, 109.980],
    ["M9", 461.080, 97.980],
    ["M9", 461.080, 100.980],
    ["M9", 461.080, 103.980],
    ["M9", 461.080, 106.980],
    ["M9", 461.080, 109.980],
    ["M9", 455.680, 97.980],
    ["M9", 455.680, 100.980],
    ["M9", 455.680, 103.980],
    ["M9", 455.680, 106.980],
    ["M9", 455.680, 109.980],
    ["M9", 450.280, 97.980],
    ["M9", 450.280, 100.980],
    ["M9", 450.280, 103.980],
    ["M9", 450.280, 106.980],
    ["M9", 450.280, 109.980],
    ["M9", 509.680, 97.980],
    ["M9", 509.680, 100.980],
    ["M9", 509.680, 103.980],
    ["M9", 509.680, 106.980],
    ["M9", 509.680, 109.980],
    ["M9", 504.280, 97.980],
    ["M9", 504.280, 100.980],
    ["M9", 504.280, 103.980],
    ["M9", 504.280, 106.980],
    ["M9", 504.280, 109.980],
    ["M9", 61.480, 147.980],
    ["M9", 61.480, 150.980],
    ["M9", 61.480, 153.980],
    ["M9", 61.480, 156.980],
    ["M9", 61.480, 159.980],
    ["M9", 56.080, 147.980],
    ["M9", 56.080, 150.980],
    ["M9", 56.080, 153.980],
    ["M9", 56.080, 156.980],
    ["M9", 56.080, 159.980],
    ["M9", 50.680, 147.980],
    ["M9", 50.680, 150.980],
    ["M9", 50.680, 153.980],
    ["M9", 50.680, 156.980],
    ["M9", 50.680, 159.980],
    ["M9", 110.080, 147.980],
    ["M9", 110.080, 150.980],
    ["M9", 110.080, 153.980],
    ["M9", 110.080, 156.980],
    ["M9", 110.080, 159.980],
    ["M9", 104.680, 147.980],
    ["M9", 104.680, 150.980],
    ["M9", 104.680, 153.980],
    ["M9", 104.680, 156.980],
    ["M9", 104.680, 159.980],
    ["M9", 99.280, 147.980],
    ["M9", 99.280, 150.980],
    ["M9", 99.280, 153.980],
    ["M9", 99.280, 156.980],
    ["M9", 99.280, 159.980],
    ["M9", 158.680, 147.980],
    ["M9", 158.680, 150.980],
    ["M9", 158.680, 153.980],
    ["M9", 158.680, 156.980],
    ["M9", 158.680, 159.980],
    ["M9", 153.280, 147.980],
    ["M9", 153.280, 150.980],
    ["M9", 153.280, 153.980],
    ["M9", 153.280, 156.980],
    ["M9", 153.280, 159.980],
    ["M9", 212.680, 147.980],
    ["M9", 212.680, 150.980],
    ["M9", 212.680, 153.980],
    ["M9", 212.680, 156.980],
    ["M9", 212.680, 159.980],
    ["M9", 207.280, 147.980],
    ["M9", 207.280, 150.980],
    ["M9", 207.280, 153.980],
    ["M9", 207.280, 156.980],
    ["M9", 207.280, 159.980],
    ["M9", 201.880, 147.980],
    ["M9", 201.880, 150.980],
    ["M9", 201.880, 153.980],
    ["M9", 201.880, 156.980],
    ["M9", 201.880, 159.980],
    ["M9", 261.280, 147.980],
    ["M9", 261.280, 150.980],
    ["M9", 261.280, 153.980],
    ["M9", 261.280, 156.980],
    ["M9", 261.280, 159.980],
    ["M9", 255.880, 147.980],
    ["M9", 255.880, 150.980],
    ["M9", 255.880, 153.980],
    ["M9", 255.880, 156.980],
    ["M9", 255.880, 159.980],
    ["M9", 250.480, 147.980],
    ["M9", 250.480, 150.980],
    ["M9", 250.480, 153.980],
    ["M9", 250.480, 156.980],
    ["M9", 250.480, 159.980],
    ["M9", 309.880, 147.980],
    ["M9", 309.880, 150.980],
    ["M9", 309.880, 153.980],
    ["M9", 309.880, 156.980],
    ["M9", 309.880, 159.980],
    ["M9", 304.480, 147.980],
    ["M9", 304.480, 150.980],
    ["M9", 304.480, 153.980],
    ["M9", 304.480, 156.980],
    ["M9", 304.480, 159.980],
    ["M9", 358.480, 147.980],
    ["M9", 358.480, 150.980],
    ["M9", 358.480, 153.980],
    ["M9", 358.480, 156.980],
    ["M9", 358.480, 159.980],
    ["M9", 353.080, 147.980],
    ["M9", 353.080, 150.980],
    ["M9", 353.080, 153.980],
    ["M9", 353.080, 156.980],
    ["M9", 353.080, 159.980],
    ["M9", 412.480, 147.980],
    ["M9", 412.480, 150.980],
    ["M9", 412.480, 153.980],
    ["M9", 412.480, 156.980],
    ["M9", 412.480, 159.980],
    ["M9", 407.080, 147.980],
    ["M9", 407.080, 150.980],
    ["M9", 407.080, 153.980],
    ["M9", 407.080, 156.980],
    ["M9", 407.080, 159.980],
    ["M9", 401.680, 147.980],
    ["M9", 401.680, 150.980],
    ["M9", 401.680, 153.980],
    ["M9", 401.680, 156.980],
    ["M9", 401.680, 159.980],
    ["M9", 461.080, 147.980],
    ["M9", 461.080, 150.980],
    ["M9", 461.080, 153.980],
    ["M9", 461.080, 156.980],
    ["M9", 461.080, 159.980],
    ["M9", 455.680, 147.980],
    ["M9", 455.680, 150.980],
    ["M9", 455.680, 153.980],
    ["M9", 455.680, 156.980],
    ["M9", 455.680, 159.980],
    ["M9", 450.280, 147.980],
    ["M9", 450.280, 150.980],
    ["M9", 450.280, 153.980],
    ["M9", 450.280, 156.980],
    ["M9", 450.280, 159.980],
    ["M9", 509.680, 147.980],
    ["M9", 509.680, 150.980],
    ["M9", 509.680, 153.980],
    ["M9", 509.680, 156.980],
    ["M9", 509.680, 159.980],
    ["M9", 504.280, 147.980],
    ["M9", 504.280, 150.980],
    ["M9", 504.280, 153.980],
    ["M9", 504.280, 156.980],
    ["M9", 504.280, 159.980],
    ["M9", 61.480, 197.980],
    ["M9", 61.480, 200.980],
    ["M9", 61.480, 203.980],
    ["M9", 61.480, 206.980],
    ["M9", 61.480, 209.980],
    ["M9", 56.080, 197.980],
    ["M9", 56.080, 200.980],
    ["M9", 56.080, 203.980],
    ["M9", 56.080, 206.980],
    ["M9", 56.080, 209.980],
    ["M9", 50.680, 197.980],
    ["M9", 50.680, 200.980],
    ["M9", 50.680, 203.980],
    ["M9", 50.680, 206.980],
    ["M9", 50.680, 209.980],
    ["M9", 110.080, 197.980],
    ["M9", 110.080, 200.980],
    ["M9", 110.080, 203.980],
    ["M9", 110.080, 206.980],
    ["M9", 110.080, 209.980],
    ["M9", 104.680, 197.980],
    ["M9", 104.680, 200.980],
    ["M9", 104.680, 203.980],
    ["M9", 104.680, 206.980],
    ["M9", 104.680, 209.980],
    ["M9", 99.280, 197.980],
    ["M9", 99.280, 200.980],
    ["M9", 99.280, 203.980],
    ["M9", 99.280, 206.980],
    ["M9", 99.280, 209.980],
    ["M9", 158.680, 197.980],
    ["M9", 158.680, 200.980],
    ["M9", 158.680, 203.980],
    ["M9", 158.680, 206.980],
    ["M9", 158.680, 209.980],
    ["M9", 153.280, 197.980],
    ["M9", 153.280, 200.980],
    ["M9", 153.280, 203.980],
    ["M9", 153.280, 206.980],
    ["M9", 153.280, 209.980],
    ["M9", 212.680, 197.980],
    ["M9", 212.680, 200.980],
    ["M9", 212.680, 203.980],
    ["M9", 212.680, 206.980],
    ["M9", 212.680, 209.980],
    ["M9", 207.280, 197.980],
    ["M9", 207.280, 200.980],
    ["M9", 207.280, 203.980],
    ["M9", 207.280, 206.980],
    ["M9", 207.280, 209.980],
    ["M9", 201.880, 197.980],
    ["M9", 201.880, 200.980],
    ["M9", 201.880, 203.980],
    ["M9", 201.880, 206.980],
    ["M9", 201.880, 209.980],
    ["M9", 261.280, 197.980],
    ["M9", 261.280, 200.980],
    ["M9", 261.280, 203.980],
    ["M9", 261.280, 206.980],
    ["M9", 261.280, 209.980],
    ["M9", 255.880, 197.980],
    ["M9", 255.880, 200.980],
    ["M9", 255.880, 203.980],
    ["M9", 255.880, 206.980],
    ["M9", 255.880, 209.980],
    ["M9", 250.480, 197.980],
    ["M9", 250.480, 200.980],
    ["M9", 250.480, 203.980],
    ["M9", 250.480, 206.980],
    ["M9", 250.480, 209.980],
    ["M9", 309.880, 197.980],
    ["M9", 309.880, 200.980],
    ["M9", 309.880, 203.980],
    ["M9", 309.880, 206.980],
    ["M9", 309.880, 209.980],
    ["M9", 304.480, 197.980],
    ["M9", 304.480, 200.980],
    ["M9", 304.480, 203.980],
    ["M9", 304.480, 206.980],
    ["M9", 304.480, 209.980],
    ["M9", 358.480, 197.980],
    ["M9", 358.480, 200.980],
    ["M9", 358.480, 203.980],
    ["M9", 358.480, 206.980],
    ["M9", 358.480, 209.980],
    ["M9", 353.080, 197.980],
    ["M9", 353.080, 200.980],
    ["M9", 353.080, 203.980],
    ["M9", 353.080, 206.980],
    ["M9", 353.080, 209.980],
    ["M9", 412.480, 197.980],
    ["M9", 412.480, 200.980],
    ["M9", 412.480, 203.980],
    ["M9", 412.480, 206.980],
    ["M9", 412.480, 209.980],
    ["M9", 407.080, 197.980],
    ["M9", 407.080, 200.980],
    ["M9", 407.080, 203.980],
    ["M9", 407.080, 206.980],
    ["M9", 407.080, 209.980],
    ["M9", 401.680, 197.980],
    ["M9", 401.680, 200.980],
    ["M9", 401.680, 203.980],
    ["M9", 401.680, 206.980],
    ["M9", 401.680, 209.980],
    ["M9", 461.080, 197.980],
    ["M9", 461.080, 200.980],
    ["M9", 461.080, 203.980],
    ["M9", 461.080, 206.980],
    ["M9", 461.080, 209.980],
    ["M9", 455.680, 197.980],
    ["M9", 455.680, 200.980],
    ["M9", 455.680, 203.980],
    ["M9", 455.680, 206.980],
    ["M9", 455.680, 209.980],
    ["M9", 450.280, 197.980],
    ["M9", 450.280, 200.980],
    ["M9", 450.280, 203.980],
    ["M9", 450.280, 206.980],
    ["M9", 450.280, 209.980],
    ["M9", 509.680, 197.980],
    ["M9", 509.680, 200.980],
    ["M9", 509.680, 203.980],
    ["M9", 509.680, 206.980],
    ["M9", 509.680, 209.980],
    ["M9", 504.280, 197.980],
    ["M9", 504.280, 200.980],
    ["M9", 504.280, 203.980],
    ["M9", 504.280, 206.980],
    ["M9", 504.280, 209.980],
    ["M9", 61.480, 247.980],
    ["M9", 61.480, 250.980],
    ["M9", 61.480, 253.980],
    ["M9", 61.480, 256.980],
    ["M9", 61.480, 259.980],
    ["M9", 56.080, 247.980],
    ["M9", 56.080, 250.980],
    ["M9", 56.080, 253.980],
    ["M9", 56.080, 256.980],
    ["M9", 56.080, 259.980],
    ["M9", 50.680, 247.980],
    ["M9", 50.680, 250.980],
    ["M9", 50.680, 253.980],
    ["M9", 50.680, 256.980],
    ["M9", 50.680, 259.980],
    ["M9", 110.080, 247.980],
    ["M9", 110.080, 250.980],
    ["M9", 110.080, 253.980],
    ["M9", 110.080, 256.980],
    ["M9", 110.080, 259.980],
    ["M9", 104.680, 247.980],
    ["M9", 104.680, 250.980],
    ["M9", 104.680, 253.980],
    ["M9", 104.680, 256.980],
    ["M9", 104.680, 259.980],
    ["M9", 99.280, 247.980],
    ["M9", 99.280, 250.980],
    ["M9", 99.280, 253.980],
    ["M9", 99.280, 256.980],
    ["M9", 99.280, 259.980],
    ["M9", 158.680, 247.980],
    ["M9", 158.680, 250.980],
    ["M9", 158.680, 253.980],
    ["M9", 158.680, 256.980],
    ["M9", 158.680, 259.980],
    ["M9", 153.280, 247.980],
    ["M9", 153.280, 250.980],
    ["M9", 153.280, 253.980],
    ["M9", 153.280, 256.980],
    ["M9", 153.280, 259.980],
    ["M9", 212.680, 247.980],
    ["M9", 212.680, 250.980],
    ["M9", 212.680, 253.980],
    ["M9", 212.680, 256.980],
    ["M9", 212.680, 259.980],
    ["M9", 207.280, 247.980],
    ["M9", 207.280, 250.980],
    ["M9", 207.280, 253.980],
    ["M9", 207.280, 256.980],
    ["M9", 207.280, 259.980],
    ["M9", 201.880, 247.980],
    ["M9", 201.880, 250.980],
    ["M9", 201.880, 253.980],
    ["M9", 201.880, 256.980],
    ["M9", 201.880, 259.980],
    ["M9", 261.280, 247.980],
    ["M9", 261.280, 250.980],
    ["M9", 261.280, 253.980],
    ["M9", 261.280, 256.980],
    ["M9", 261.280, 259.980],
    ["M9", 255.880, 247.980],
    ["M9", 255.880, 250.980],
    ["M9", 255.880, 253.980],
    ["M9", 255.880, 256.980],
    ["M9", 255.880, 259.980],
    ["M9", 250.480, 247.980],
    ["M9", 250.480, 250.980],
    ["M9", 250.480, 253.980],
    ["M9", 250.480, 256.980],
    ["M9", 250.480, 259.980],
    ["M9", 309.880, 247.980],
    ["M9", 309.880, 250.980],
    ["M9", 309.880, 253.980],
    ["M9", 309.880, 256.980],
    ["M9", 309.880, 259.980],
    ["M9", 304.480, 247.980],
    ["M9", 304.480, 250.980],
    ["M9", 304.480, 253.980],
    ["M9", 304.480, 256.980],
    ["M9", 304.480, 259.980],
    ["M9", 358.480, 247.980],
    ["M9", 358.480, 250.980],
    ["M9", 358.480, 253.980],
    ["M9", 358.480, 256.980],
    ["M9", 358.480, 259.980],
    ["M9", 353.080, 247.980],
    ["M9", 353.080, 250.980],
    ["M9", 353.080, 253.980],
    ["M9", 353.080, 256.980],
    ["M9", 353.080, 259.980],
    ["M9", 412.480, 247.980],
    ["M9", 412.480, 250.980],
    ["M9", 412.480, 253.980],
    ["M9", 412.480, 256.980],
    ["M9", 412.480, 259.980],
    ["M9", 407.080, 247.980],
    ["M9", 407.080, 250.980],
    ["M9", 407.080, 253.980],
    ["M9", 407.080, 256.980],
    ["M9", 407.080, 259.980],
    ["M9", 401.680, 247.980],
    ["M9", 401.680, 250.980],
    ["M9", 401.680, 253.980],
    ["M9", 401.680, 256.980],
    ["M9", 401.680, 259.980],
    ["M9", 461.080, 247.980],
    ["M9", 461.080, 250.980],
    ["M9", 461.080, 253.980],
    ["M9", 461.080, 256.980],
    ["M9", 461.080, 259.980],
    ["M9", 455.680, 247.980],
    ["M9", 455.680, 250.980],
    ["M9", 455.680, 253.980],
    ["M9", 455.680, 256.980],
    ["M9", 455.680, 259.980],
    ["M9", 450.280, 247.980],
    ["M9", 450.280, 250.980],
    ["M9", 450.280, 253.980],
    ["M9", 450.280, 256.980],
    ["M9", 450.280, 259.980],
    ["M9", 509.680, 247.980],
    ["M9", 509.680, 250.980],
    ["M9", 509.680, 253.980],
    ["M9", 509.680, 256.980],
    ["M9", 509.680, 259.980],
    ["M9", 504.280, 247.980],
    ["M9", 504.280, 250.980],
    ["M9", 504.280, 253.980],
    ["M9", 504.280, 256.980],
    ["M9", 504.280, 259.980],
]
