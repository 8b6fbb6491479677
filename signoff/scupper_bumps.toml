# Flip-chip bumps on M9: each rail on a 50 um pitch, VSS offset from VDD by
# 25 um in x and y. Each bump feeds the M9 straps of its rail under its 16 um
# pad at points along each strap (x, y in um).
[power]
sources.VDD = [
  ["M9", 18.320, 17.000], ["M9", 18.320, 21.000], ["M9", 18.320, 25.000], ["M9", 18.320, 29.000],
  ["M9", 18.320, 33.000], ["M9", 18.320, 67.000], ["M9", 18.320, 71.000], ["M9", 18.320, 75.000],
  ["M9", 18.320, 79.000], ["M9", 18.320, 83.000], ["M9", 18.320, 117.000], ["M9", 18.320, 121.000],
  ["M9", 18.320, 125.000], ["M9", 18.320, 129.000], ["M9", 18.320, 133.000], ["M9", 18.320, 167.000],
  ["M9", 18.320, 171.000], ["M9", 18.320, 175.000], ["M9", 18.320, 179.000], ["M9", 18.320, 183.000],
  ["M9", 18.320, 217.000], ["M9", 18.320, 221.000], ["M9", 18.320, 225.000], ["M9", 18.320, 229.000],
  ["M9", 18.320, 233.000], ["M9", 30.416, 17.000], ["M9", 30.416, 21.000], ["M9", 30.416, 25.000],
  ["M9", 30.416, 29.000], ["M9", 30.416, 33.000], ["M9", 30.416, 67.000], ["M9", 30.416, 71.000],
  ["M9", 30.416, 75.000], ["M9", 30.416, 79.000], ["M9", 30.416, 83.000], ["M9", 30.416, 117.000],
  ["M9", 30.416, 121.000], ["M9", 30.416, 125.000], ["M9", 30.416, 129.000], ["M9", 30.416, 133.000],
  ["M9", 30.416, 167.000], ["M9", 30.416, 171.000], ["M9", 30.416, 175.000], ["M9", 30.416, 179.000],
  ["M9", 30.416, 183.000], ["M9", 30.416, 217.000], ["M9", 30.416, 221.000], ["M9", 30.416, 225.000],
  ["M9", 30.416, 229.000], ["M9", 30.416, 233.000], ["M9", 78.800, 17.000], ["M9", 78.800, 21.000],
  ["M9", 78.800, 25.000], ["M9", 78.800, 29.000], ["M9", 78.800, 33.000], ["M9", 78.800, 67.000],
  ["M9", 78.800, 71.000], ["M9", 78.800, 75.000], ["M9", 78.800, 79.000], ["M9", 78.800, 83.000],
  ["M9", 78.800, 117.000], ["M9", 78.800, 121.000], ["M9", 78.800, 125.000], ["M9", 78.800, 129.000],
  ["M9", 78.800, 133.000], ["M9", 78.800, 167.000], ["M9", 78.800, 171.000], ["M9", 78.800, 175.000],
  ["M9", 78.800, 179.000], ["M9", 78.800, 183.000], ["M9", 78.800, 217.000], ["M9", 78.800, 221.000],
  ["M9", 78.800, 225.000], ["M9", 78.800, 229.000], ["M9", 78.800, 233.000], ["M9", 127.184, 17.000],
  ["M9", 127.184, 21.000], ["M9", 127.184, 25.000], ["M9", 127.184, 29.000], ["M9", 127.184, 33.000],
  ["M9", 127.184, 67.000], ["M9", 127.184, 71.000], ["M9", 127.184, 75.000], ["M9", 127.184, 79.000],
  ["M9", 127.184, 83.000], ["M9", 127.184, 117.000], ["M9", 127.184, 121.000], ["M9", 127.184, 125.000],
  ["M9", 127.184, 129.000], ["M9", 127.184, 133.000], ["M9", 127.184, 167.000], ["M9", 127.184, 171.000],
  ["M9", 127.184, 175.000], ["M9", 127.184, 179.000], ["M9", 127.184, 183.000], ["M9", 127.184, 217.000],
  ["M9", 127.184, 221.000], ["M9", 127.184, 225.000], ["M9", 127.184, 229.000], ["M9", 127.184, 233.000],
  ["M9", 175.568, 17.000], ["M9", 175.568, 21.000], ["M9", 175.568, 25.000], ["M9", 175.568, 29.000],
  ["M9", 175.568, 33.000], ["M9", 175.568, 67.000], ["M9", 175.568, 71.000], ["M9", 175.568, 75.000],
  ["M9", 175.568, 79.000], ["M9", 175.568, 83.000], ["M9", 175.568, 117.000], ["M9", 175.568, 121.000],
  ["M9", 175.568, 125.000], ["M9", 175.568, 129.000], ["M9", 175.568, 133.000], ["M9", 175.568, 167.000],
  ["M9", 175.568, 171.000], ["M9", 175.568, 175.000], ["M9", 175.568, 179.000], ["M9", 175.568, 183.000],
  ["M9", 175.568, 217.000], ["M9", 175.568, 221.000], ["M9", 175.568, 225.000], ["M9", 175.568, 229.000],
  ["M9", 175.568, 233.000], ["M9", 223.952, 17.000], ["M9", 223.952, 21.000], ["M9", 223.952, 25.000],
  ["M9", 223.952, 29.000], ["M9", 223.952, 33.000], ["M9", 223.952, 67.000], ["M9", 223.952, 71.000],
  ["M9", 223.952, 75.000], ["M9", 223.952, 79.000], ["M9", 223.952, 83.000], ["M9", 223.952, 117.000],
  ["M9", 223.952, 121.000], ["M9", 223.952, 125.000], ["M9", 223.952, 129.000], ["M9", 223.952, 133.000],
  ["M9", 223.952, 167.000], ["M9", 223.952, 171.000], ["M9", 223.952, 175.000], ["M9", 223.952, 179.000],
  ["M9", 223.952, 183.000], ["M9", 223.952, 217.000], ["M9", 223.952, 221.000], ["M9", 223.952, 225.000],
  ["M9", 223.952, 229.000], ["M9", 223.952, 233.000], ["M9", 272.336, 17.000], ["M9", 272.336, 21.000],
  ["M9", 272.336, 25.000], ["M9", 272.336, 29.000], ["M9", 272.336, 33.000], ["M9", 272.336, 67.000],
  ["M9", 272.336, 71.000], ["M9", 272.336, 75.000], ["M9", 272.336, 79.000], ["M9", 272.336, 83.000],
  ["M9", 272.336, 117.000], ["M9", 272.336, 121.000], ["M9", 272.336, 125.000], ["M9", 272.336, 129.000],
  ["M9", 272.336, 133.000], ["M9", 272.336, 167.000], ["M9", 272.336, 171.000], ["M9", 272.336, 175.000],
  ["M9", 272.336, 179.000], ["M9", 272.336, 183.000], ["M9", 272.336, 217.000], ["M9", 272.336, 221.000],
  ["M9", 272.336, 225.000], ["M9", 272.336, 229.000], ["M9", 272.336, 233.000], ["M9", 320.720, 17.000],
  ["M9", 320.720, 21.000], ["M9", 320.720, 25.000], ["M9", 320.720, 29.000], ["M9", 320.720, 33.000],
  ["M9", 320.720, 67.000], ["M9", 320.720, 71.000], ["M9", 320.720, 75.000], ["M9", 320.720, 79.000],
  ["M9", 320.720, 83.000], ["M9", 320.720, 117.000], ["M9", 320.720, 121.000], ["M9", 320.720, 125.000],
  ["M9", 320.720, 129.000], ["M9", 320.720, 133.000], ["M9", 320.720, 167.000], ["M9", 320.720, 171.000],
  ["M9", 320.720, 175.000], ["M9", 320.720, 179.000], ["M9", 320.720, 183.000], ["M9", 320.720, 217.000],
  ["M9", 320.720, 221.000], ["M9", 320.720, 225.000], ["M9", 320.720, 229.000], ["M9", 320.720, 233.000],
  ["M9", 332.816, 17.000], ["M9", 332.816, 21.000], ["M9", 332.816, 25.000], ["M9", 332.816, 29.000],
  ["M9", 332.816, 33.000], ["M9", 332.816, 67.000], ["M9", 332.816, 71.000], ["M9", 332.816, 75.000],
  ["M9", 332.816, 79.000], ["M9", 332.816, 83.000], ["M9", 332.816, 117.000], ["M9", 332.816, 121.000],
  ["M9", 332.816, 125.000], ["M9", 332.816, 129.000], ["M9", 332.816, 133.000], ["M9", 332.816, 167.000],
  ["M9", 332.816, 171.000], ["M9", 332.816, 175.000], ["M9", 332.816, 179.000], ["M9", 332.816, 183.000],
  ["M9", 332.816, 217.000], ["M9", 332.816, 221.000], ["M9", 332.816, 225.000], ["M9", 332.816, 229.000],
  ["M9", 332.816, 233.000], ["M9", 369.104, 17.000], ["M9", 369.104, 21.000], ["M9", 369.104, 25.000],
  ["M9", 369.104, 29.000], ["M9", 369.104, 33.000], ["M9", 369.104, 67.000], ["M9", 369.104, 71.000],
  ["M9", 369.104, 75.000], ["M9", 369.104, 79.000], ["M9", 369.104, 83.000], ["M9", 369.104, 117.000],
  ["M9", 369.104, 121.000], ["M9", 369.104, 125.000], ["M9", 369.104, 129.000], ["M9", 369.104, 133.000],
  ["M9", 369.104, 167.000], ["M9", 369.104, 171.000], ["M9", 369.104, 175.000], ["M9", 369.104, 179.000],
  ["M9", 369.104, 183.000], ["M9", 369.104, 217.000], ["M9", 369.104, 221.000], ["M9", 369.104, 225.000],
  ["M9", 369.104, 229.000], ["M9", 369.104, 233.000], ["M9", 381.200, 17.000], ["M9", 381.200, 21.000],
  ["M9", 381.200, 25.000], ["M9", 381.200, 29.000], ["M9", 381.200, 33.000], ["M9", 381.200, 67.000],
  ["M9", 381.200, 71.000], ["M9", 381.200, 75.000], ["M9", 381.200, 79.000], ["M9", 381.200, 83.000],
  ["M9", 381.200, 117.000], ["M9", 381.200, 121.000], ["M9", 381.200, 125.000], ["M9", 381.200, 129.000],
  ["M9", 381.200, 133.000], ["M9", 381.200, 167.000], ["M9", 381.200, 171.000], ["M9", 381.200, 175.000],
  ["M9", 381.200, 179.000], ["M9", 381.200, 183.000], ["M9", 381.200, 217.000], ["M9", 381.200, 221.000],
  ["M9", 381.200, 225.000], ["M9", 381.200, 229.000], ["M9", 381.200, 233.000], ["M9", 417.488, 17.000],
  ["M9", 417.488, 21.000], ["M9", 417.488, 25.000], ["M9", 417.488, 29.000], ["M9", 417.488, 33.000],
  ["M9", 417.488, 67.000], ["M9", 417.488, 71.000], ["M9", 417.488, 75.000], ["M9", 417.488, 79.000],
  ["M9", 417.488, 83.000], ["M9", 417.488, 117.000], ["M9", 417.488, 121.000], ["M9", 417.488, 125.000],
  ["M9", 417.488, 129.000], ["M9", 417.488, 133.000], ["M9", 417.488, 167.000], ["M9", 417.488, 171.000],
  ["M9", 417.488, 175.000], ["M9", 417.488, 179.000], ["M9", 417.488, 183.000], ["M9", 417.488, 217.000],
  ["M9", 417.488, 221.000], ["M9", 417.488, 225.000], ["M9", 417.488, 229.000], ["M9", 417.488, 233.000],
  ["M9", 429.584, 17.000], ["M9", 429.584, 21.000], ["M9", 429.584, 25.000], ["M9", 429.584, 29.000],
  ["M9", 429.584, 33.000], ["M9", 429.584, 67.000], ["M9", 429.584, 71.000], ["M9", 429.584, 75.000],
  ["M9", 429.584, 79.000], ["M9", 429.584, 83.000], ["M9", 429.584, 117.000], ["M9", 429.584, 121.000],
  ["M9", 429.584, 125.000], ["M9", 429.584, 129.000], ["M9", 429.584, 133.000], ["M9", 429.584, 167.000],
  ["M9", 429.584, 171.000], ["M9", 429.584, 175.000], ["M9", 429.584, 179.000], ["M9", 429.584, 183.000],
  ["M9", 429.584, 217.000], ["M9", 429.584, 221.000], ["M9", 429.584, 225.000], ["M9", 429.584, 229.000],
  ["M9", 429.584, 233.000], ["M9", 477.968, 17.000], ["M9", 477.968, 21.000], ["M9", 477.968, 25.000],
  ["M9", 477.968, 29.000], ["M9", 477.968, 33.000], ["M9", 477.968, 67.000], ["M9", 477.968, 71.000],
  ["M9", 477.968, 75.000], ["M9", 477.968, 79.000], ["M9", 477.968, 83.000], ["M9", 477.968, 117.000],
  ["M9", 477.968, 121.000], ["M9", 477.968, 125.000], ["M9", 477.968, 129.000], ["M9", 477.968, 133.000],
  ["M9", 477.968, 167.000], ["M9", 477.968, 171.000], ["M9", 477.968, 175.000], ["M9", 477.968, 179.000],
  ["M9", 477.968, 183.000], ["M9", 477.968, 217.000], ["M9", 477.968, 221.000], ["M9", 477.968, 225.000],
  ["M9", 477.968, 229.000], ["M9", 477.968, 233.000], ["M9", 526.352, 17.000], ["M9", 526.352, 21.000],
  ["M9", 526.352, 25.000], ["M9", 526.352, 29.000], ["M9", 526.352, 33.000], ["M9", 526.352, 67.000],
  ["M9", 526.352, 71.000], ["M9", 526.352, 75.000], ["M9", 526.352, 79.000], ["M9", 526.352, 83.000],
  ["M9", 526.352, 117.000], ["M9", 526.352, 121.000], ["M9", 526.352, 125.000], ["M9", 526.352, 129.000],
  ["M9", 526.352, 133.000], ["M9", 526.352, 167.000], ["M9", 526.352, 171.000], ["M9", 526.352, 175.000],
  ["M9", 526.352, 179.000], ["M9", 526.352, 183.000], ["M9", 526.352, 217.000], ["M9", 526.352, 221.000],
  ["M9", 526.352, 225.000], ["M9", 526.352, 229.000], ["M9", 526.352, 233.000],
]
sources.VSS = [
  ["M9", 51.408, 42.000], ["M9", 51.408, 46.000], ["M9", 51.408, 50.000], ["M9", 51.408, 54.000],
  ["M9", 51.408, 58.000], ["M9", 51.408, 92.000], ["M9", 51.408, 96.000], ["M9", 51.408, 100.000],
  ["M9", 51.408, 104.000], ["M9", 51.408, 108.000], ["M9", 51.408, 142.000], ["M9", 51.408, 146.000],
  ["M9", 51.408, 150.000], ["M9", 51.408, 154.000], ["M9", 51.408, 158.000], ["M9", 51.408, 192.000],
  ["M9", 51.408, 196.000], ["M9", 51.408, 200.000], ["M9", 51.408, 204.000], ["M9", 51.408, 208.000],
  ["M9", 99.792, 42.000], ["M9", 99.792, 46.000], ["M9", 99.792, 50.000], ["M9", 99.792, 54.000],
  ["M9", 99.792, 58.000], ["M9", 99.792, 92.000], ["M9", 99.792, 96.000], ["M9", 99.792, 100.000],
  ["M9", 99.792, 104.000], ["M9", 99.792, 108.000], ["M9", 99.792, 142.000], ["M9", 99.792, 146.000],
  ["M9", 99.792, 150.000], ["M9", 99.792, 154.000], ["M9", 99.792, 158.000], ["M9", 99.792, 192.000],
  ["M9", 99.792, 196.000], ["M9", 99.792, 200.000], ["M9", 99.792, 204.000], ["M9", 99.792, 208.000],
  ["M9", 148.176, 42.000], ["M9", 148.176, 46.000], ["M9", 148.176, 50.000], ["M9", 148.176, 54.000],
  ["M9", 148.176, 58.000], ["M9", 148.176, 92.000], ["M9", 148.176, 96.000], ["M9", 148.176, 100.000],
  ["M9", 148.176, 104.000], ["M9", 148.176, 108.000], ["M9", 148.176, 142.000], ["M9", 148.176, 146.000],
  ["M9", 148.176, 150.000], ["M9", 148.176, 154.000], ["M9", 148.176, 158.000], ["M9", 148.176, 192.000],
  ["M9", 148.176, 196.000], ["M9", 148.176, 200.000], ["M9", 148.176, 204.000], ["M9", 148.176, 208.000],
  ["M9", 196.560, 42.000], ["M9", 196.560, 46.000], ["M9", 196.560, 50.000], ["M9", 196.560, 54.000],
  ["M9", 196.560, 58.000], ["M9", 196.560, 92.000], ["M9", 196.560, 96.000], ["M9", 196.560, 100.000],
  ["M9", 196.560, 104.000], ["M9", 196.560, 108.000], ["M9", 196.560, 142.000], ["M9", 196.560, 146.000],
  ["M9", 196.560, 150.000], ["M9", 196.560, 154.000], ["M9", 196.560, 158.000], ["M9", 196.560, 192.000],
  ["M9", 196.560, 196.000], ["M9", 196.560, 200.000], ["M9", 196.560, 204.000], ["M9", 196.560, 208.000],
  ["M9", 244.944, 42.000], ["M9", 244.944, 46.000], ["M9", 244.944, 50.000], ["M9", 244.944, 54.000],
  ["M9", 244.944, 58.000], ["M9", 244.944, 92.000], ["M9", 244.944, 96.000], ["M9", 244.944, 100.000],
  ["M9", 244.944, 104.000], ["M9", 244.944, 108.000], ["M9", 244.944, 142.000], ["M9", 244.944, 146.000],
  ["M9", 244.944, 150.000], ["M9", 244.944, 154.000], ["M9", 244.944, 158.000], ["M9", 244.944, 192.000],
  ["M9", 244.944, 196.000], ["M9", 244.944, 200.000], ["M9", 244.944, 204.000], ["M9", 244.944, 208.000],
  ["M9", 257.040, 42.000], ["M9", 257.040, 46.000], ["M9", 257.040, 50.000], ["M9", 257.040, 54.000],
  ["M9", 257.040, 58.000], ["M9", 257.040, 92.000], ["M9", 257.040, 96.000], ["M9", 257.040, 100.000],
  ["M9", 257.040, 104.000], ["M9", 257.040, 108.000], ["M9", 257.040, 142.000], ["M9", 257.040, 146.000],
  ["M9", 257.040, 150.000], ["M9", 257.040, 154.000], ["M9", 257.040, 158.000], ["M9", 257.040, 192.000],
  ["M9", 257.040, 196.000], ["M9", 257.040, 200.000], ["M9", 257.040, 204.000], ["M9", 257.040, 208.000],
  ["M9", 293.328, 42.000], ["M9", 293.328, 46.000], ["M9", 293.328, 50.000], ["M9", 293.328, 54.000],
  ["M9", 293.328, 58.000], ["M9", 293.328, 92.000], ["M9", 293.328, 96.000], ["M9", 293.328, 100.000],
  ["M9", 293.328, 104.000], ["M9", 293.328, 108.000], ["M9", 293.328, 142.000], ["M9", 293.328, 146.000],
  ["M9", 293.328, 150.000], ["M9", 293.328, 154.000], ["M9", 293.328, 158.000], ["M9", 293.328, 192.000],
  ["M9", 293.328, 196.000], ["M9", 293.328, 200.000], ["M9", 293.328, 204.000], ["M9", 293.328, 208.000],
  ["M9", 305.424, 42.000], ["M9", 305.424, 46.000], ["M9", 305.424, 50.000], ["M9", 305.424, 54.000],
  ["M9", 305.424, 58.000], ["M9", 305.424, 92.000], ["M9", 305.424, 96.000], ["M9", 305.424, 100.000],
  ["M9", 305.424, 104.000], ["M9", 305.424, 108.000], ["M9", 305.424, 142.000], ["M9", 305.424, 146.000],
  ["M9", 305.424, 150.000], ["M9", 305.424, 154.000], ["M9", 305.424, 158.000], ["M9", 305.424, 192.000],
  ["M9", 305.424, 196.000], ["M9", 305.424, 200.000], ["M9", 305.424, 204.000], ["M9", 305.424, 208.000],
  ["M9", 353.808, 42.000], ["M9", 353.808, 46.000], ["M9", 353.808, 50.000], ["M9", 353.808, 54.000],
  ["M9", 353.808, 58.000], ["M9", 353.808, 92.000], ["M9", 353.808, 96.000], ["M9", 353.808, 100.000],
  ["M9", 353.808, 104.000], ["M9", 353.808, 108.000], ["M9", 353.808, 142.000], ["M9", 353.808, 146.000],
  ["M9", 353.808, 150.000], ["M9", 353.808, 154.000], ["M9", 353.808, 158.000], ["M9", 353.808, 192.000],
  ["M9", 353.808, 196.000], ["M9", 353.808, 200.000], ["M9", 353.808, 204.000], ["M9", 353.808, 208.000],
  ["M9", 402.192, 42.000], ["M9", 402.192, 46.000], ["M9", 402.192, 50.000], ["M9", 402.192, 54.000],
  ["M9", 402.192, 58.000], ["M9", 402.192, 92.000], ["M9", 402.192, 96.000], ["M9", 402.192, 100.000],
  ["M9", 402.192, 104.000], ["M9", 402.192, 108.000], ["M9", 402.192, 142.000], ["M9", 402.192, 146.000],
  ["M9", 402.192, 150.000], ["M9", 402.192, 154.000], ["M9", 402.192, 158.000], ["M9", 402.192, 192.000],
  ["M9", 402.192, 196.000], ["M9", 402.192, 200.000], ["M9", 402.192, 204.000], ["M9", 402.192, 208.000],
  ["M9", 450.576, 42.000], ["M9", 450.576, 46.000], ["M9", 450.576, 50.000], ["M9", 450.576, 54.000],
  ["M9", 450.576, 58.000], ["M9", 450.576, 92.000], ["M9", 450.576, 96.000], ["M9", 450.576, 100.000],
  ["M9", 450.576, 104.000], ["M9", 450.576, 108.000], ["M9", 450.576, 142.000], ["M9", 450.576, 146.000],
  ["M9", 450.576, 150.000], ["M9", 450.576, 154.000], ["M9", 450.576, 158.000], ["M9", 450.576, 192.000],
  ["M9", 450.576, 196.000], ["M9", 450.576, 200.000], ["M9", 450.576, 204.000], ["M9", 450.576, 208.000],
  ["M9", 498.960, 42.000], ["M9", 498.960, 46.000], ["M9", 498.960, 50.000], ["M9", 498.960, 54.000],
  ["M9", 498.960, 58.000], ["M9", 498.960, 92.000], ["M9", 498.960, 96.000], ["M9", 498.960, 100.000],
  ["M9", 498.960, 104.000], ["M9", 498.960, 108.000], ["M9", 498.960, 142.000], ["M9", 498.960, 146.000],
  ["M9", 498.960, 150.000], ["M9", 498.960, 154.000], ["M9", 498.960, 158.000], ["M9", 498.960, 192.000],
  ["M9", 498.960, 196.000], ["M9", 498.960, 200.000], ["M9", 498.960, 204.000], ["M9", 498.960, 208.000],
  ["M9", 547.344, 42.000], ["M9", 547.344, 46.000], ["M9", 547.344, 50.000], ["M9", 547.344, 54.000],
  ["M9", 547.344, 58.000], ["M9", 547.344, 92.000], ["M9", 547.344, 96.000], ["M9", 547.344, 100.000],
  ["M9", 547.344, 104.000], ["M9", 547.344, 108.000], ["M9", 547.344, 142.000], ["M9", 547.344, 146.000],
  ["M9", 547.344, 150.000], ["M9", 547.344, 154.000], ["M9", 547.344, 158.000], ["M9", 547.344, 192.000],
  ["M9", 547.344, 196.000], ["M9", 547.344, 200.000], ["M9", 547.344, 204.000], ["M9", 547.344, 208.000],
]
