# Written by flow/power_sources.py from the placed DEF: supply feed points of the
# bump grid (43.2 um a rail), three along the M9 strap under each bump pad.
[power]
sources.VDD = [["M9", 23.760, 7.551], ["M9", 23.760, 12.951], ["M9", 23.760, 18.351], ["M9", 23.760, 50.751], ["M9", 23.760, 56.151], ["M9", 23.760, 61.551], ["M9", 23.760, 93.951], ["M9", 23.760, 99.351], ["M9", 23.760, 104.751], ["M9", 23.760, 137.151], ["M9", 23.760, 142.551], ["M9", 23.760, 147.951], ["M9", 23.760, 180.351], ["M9", 23.760, 185.751], ["M9", 23.760, 191.151], ["M9", 23.760, 223.551], ["M9", 23.760, 228.951], ["M9", 23.760, 234.351], ["M9", 66.960, 7.551], ["M9", 66.960, 12.951], ["M9", 66.960, 18.351], ["M9", 66.960, 50.751], ["M9", 66.960, 56.151], ["M9", 66.960, 61.551], ["M9", 66.960, 93.951], ["M9", 66.960, 99.351], ["M9", 66.960, 104.751], ["M9", 66.960, 137.151], ["M9", 66.960, 142.551], ["M9", 66.960, 147.951], ["M9", 66.960, 180.351], ["M9", 66.960, 185.751], ["M9", 66.960, 191.151], ["M9", 66.960, 223.551], ["M9", 66.960, 228.951], ["M9", 66.960, 234.351], ["M9", 110.160, 7.551], ["M9", 110.160, 12.951], ["M9", 110.160, 18.351], ["M9", 110.160, 50.751], ["M9", 110.160, 56.151], ["M9", 110.160, 61.551], ["M9", 110.160, 93.951], ["M9", 110.160, 99.351], ["M9", 110.160, 104.751], ["M9", 110.160, 137.151], ["M9", 110.160, 142.551], ["M9", 110.160, 147.951], ["M9", 110.160, 180.351], ["M9", 110.160, 185.751], ["M9", 110.160, 191.151], ["M9", 110.160, 223.551], ["M9", 110.160, 228.951], ["M9", 110.160, 234.351], ["M9", 153.360, 7.551], ["M9", 153.360, 12.951], ["M9", 153.360, 18.351], ["M9", 153.360, 50.751], ["M9", 153.360, 56.151], ["M9", 153.360, 61.551], ["M9", 153.360, 93.951], ["M9", 153.360, 99.351], ["M9", 153.360, 104.751], ["M9", 153.360, 137.151], ["M9", 153.360, 142.551], ["M9", 153.360, 147.951], ["M9", 153.360, 180.351], ["M9", 153.360, 185.751], ["M9", 153.360, 191.151], ["M9", 153.360, 223.551], ["M9", 153.360, 228.951], ["M9", 153.360, 234.351], ["M9", 196.560, 7.551], ["M9", 196.560, 12.951], ["M9", 196.560, 18.351], ["M9", 196.560, 50.751], ["M9", 196.560, 56.151], ["M9", 196.560, 61.551], ["M9", 196.560, 93.951], ["M9", 196.560, 99.351], ["M9", 196.560, 104.751], ["M9", 196.560, 137.151], ["M9", 196.560, 142.551], ["M9", 196.560, 147.951], ["M9", 196.560, 180.351], ["M9", 196.560, 185.751], ["M9", 196.560, 191.151], ["M9", 196.560, 223.551], ["M9", 196.560, 228.951], ["M9", 196.560, 234.351], ["M9", 239.760, 7.551], ["M9", 239.760, 12.951], ["M9", 239.760, 18.351], ["M9", 239.760, 50.751], ["M9", 239.760, 56.151], ["M9", 239.760, 61.551], ["M9", 239.760, 93.951], ["M9", 239.760, 99.351], ["M9", 239.760, 104.751], ["M9", 239.760, 137.151], ["M9", 239.760, 142.551], ["M9", 239.760, 147.951], ["M9", 239.760, 180.351], ["M9", 239.760, 185.751], ["M9", 239.760, 191.151], ["M9", 239.760, 223.551], ["M9", 239.760, 228.951], ["M9", 239.760, 234.351], ["M9", 282.960, 7.551], ["M9", 282.960, 12.951], ["M9", 282.960, 18.351], ["M9", 282.960, 50.751], ["M9", 282.960, 56.151], ["M9", 282.960, 61.551], ["M9", 282.960, 93.951], ["M9", 282.960, 99.351], ["M9", 282.960, 104.751], ["M9", 282.960, 137.151], ["M9", 282.960, 142.551], ["M9", 282.960, 147.951], ["M9", 282.960, 180.351], ["M9", 282.960, 185.751], ["M9", 282.960, 191.151], ["M9", 282.960, 223.551], ["M9", 282.960, 228.951], ["M9", 282.960, 234.351], ["M9", 326.160, 7.551], ["M9", 326.160, 12.951], ["M9", 326.160, 18.351], ["M9", 326.160, 50.751], ["M9", 326.160, 56.151], ["M9", 326.160, 61.551], ["M9", 326.160, 93.951], ["M9", 326.160, 99.351], ["M9", 326.160, 104.751], ["M9", 326.160, 137.151], ["M9", 326.160, 142.551], ["M9", 326.160, 147.951], ["M9", 326.160, 180.351], ["M9", 326.160, 185.751], ["M9", 326.160, 191.151], ["M9", 326.160, 223.551], ["M9", 326.160, 228.951], ["M9", 326.160, 234.351], ["M9", 369.360, 7.551], ["M9", 369.360, 12.951], ["M9", 369.360, 18.351], ["M9", 369.360, 50.751], ["M9", 369.360, 56.151], ["M9", 369.360, 61.551], ["M9", 369.360, 93.951], ["M9", 369.360, 99.351], ["M9", 369.360, 104.751], ["M9", 369.360, 137.151], ["M9", 369.360, 142.551], ["M9", 369.360, 147.951], ["M9", 369.360, 180.351], ["M9", 369.360, 185.751], ["M9", 369.360, 191.151], ["M9", 369.360, 223.551], ["M9", 369.360, 228.951], ["M9", 369.360, 234.351]]
sources.VSS = [["M9", 34.560, 29.151], ["M9", 34.560, 34.551], ["M9", 34.560, 39.951], ["M9", 34.560, 72.351], ["M9", 34.560, 77.751], ["M9", 34.560, 83.151], ["M9", 34.560, 115.551], ["M9", 34.560, 120.951], ["M9", 34.560, 126.351], ["M9", 34.560, 158.751], ["M9", 34.560, 164.151], ["M9", 34.560, 169.551], ["M9", 34.560, 201.951], ["M9", 34.560, 207.351], ["M9", 34.560, 212.751], ["M9", 77.760, 29.151], ["M9", 77.760, 34.551], ["M9", 77.760, 39.951], ["M9", 77.760, 72.351], ["M9", 77.760, 77.751], ["M9", 77.760, 83.151], ["M9", 77.760, 115.551], ["M9", 77.760, 120.951], ["M9", 77.760, 126.351], ["M9", 77.760, 158.751], ["M9", 77.760, 164.151], ["M9", 77.760, 169.551], ["M9", 77.760, 201.951], ["M9", 77.760, 207.351], ["M9", 77.760, 212.751], ["M9", 120.960, 29.151], ["M9", 120.960, 34.551], ["M9", 120.960, 39.951], ["M9", 120.960, 72.351], ["M9", 120.960, 77.751], ["M9", 120.960, 83.151], ["M9", 120.960, 115.551], ["M9", 120.960, 120.951], ["M9", 120.960, 126.351], ["M9", 120.960, 158.751], ["M9", 120.960, 164.151], ["M9", 120.960, 169.551], ["M9", 120.960, 201.951], ["M9", 120.960, 207.351], ["M9", 120.960, 212.751], ["M9", 164.160, 29.151], ["M9", 164.160, 34.551], ["M9", 164.160, 39.951], ["M9", 164.160, 72.351], ["M9", 164.160, 77.751], ["M9", 164.160, 83.151], ["M9", 164.160, 115.551], ["M9", 164.160, 120.951], ["M9", 164.160, 126.351], ["M9", 164.160, 158.751], ["M9", 164.160, 164.151], ["M9", 164.160, 169.551], ["M9", 164.160, 201.951], ["M9", 164.160, 207.351], ["M9", 164.160, 212.751], ["M9", 207.360, 29.151], ["M9", 207.360, 34.551], ["M9", 207.360, 39.951], ["M9", 207.360, 72.351], ["M9", 207.360, 77.751], ["M9", 207.360, 83.151], ["M9", 207.360, 115.551], ["M9", 207.360, 120.951], ["M9", 207.360, 126.351], ["M9", 207.360, 158.751], ["M9", 207.360, 164.151], ["M9", 207.360, 169.551], ["M9", 207.360, 201.951], ["M9", 207.360, 207.351], ["M9", 207.360, 212.751], ["M9", 250.560, 29.151], ["M9", 250.560, 34.551], ["M9", 250.560, 39.951], ["M9", 250.560, 72.351], ["M9", 250.560, 77.751], ["M9", 250.560, 83.151], ["M9", 250.560, 115.551], ["M9", 250.560, 120.951], ["M9", 250.560, 126.351], ["M9", 250.560, 158.751], ["M9", 250.560, 164.151], ["M9", 250.560, 169.551], ["M9", 250.560, 201.951], ["M9", 250.560, 207.351], ["M9", 250.560, 212.751], ["M9", 293.760, 29.151], ["M9", 293.760, 34.551], ["M9", 293.760, 39.951], ["M9", 293.760, 72.351], ["M9", 293.760, 77.751], ["M9", 293.760, 83.151], ["M9", 293.760, 115.551], ["M9", 293.760, 120.951], ["M9", 293.760, 126.351], ["M9", 293.760, 158.751], ["M9", 293.760, 164.151], ["M9", 293.760, 169.551], ["M9", 293.760, 201.951], ["M9", 293.760, 207.351], ["M9", 293.760, 212.751], ["M9", 336.960, 29.151], ["M9", 336.960, 34.551], ["M9", 336.960, 39.951], ["M9", 336.960, 72.351], ["M9", 336.960, 77.751], ["M9", 336.960, 83.151], ["M9", 336.960, 115.551], ["M9", 336.960, 120.951], ["M9", 336.960, 126.351], ["M9", 336.960, 158.751], ["M9", 336.960, 164.151], ["M9", 336.960, 169.551], ["M9", 336.960, 201.951], ["M9", 336.960, 207.351], ["M9", 336.960, 212.751], ["M9", 380.160, 29.151], ["M9", 380.160, 34.551], ["M9", 380.160, 39.951], ["M9", 380.160, 72.351], ["M9", 380.160, 77.751], ["M9", 380.160, 83.151], ["M9", 380.160, 115.551], ["M9", 380.160, 120.951], ["M9", 380.160, 126.351], ["M9", 380.160, 158.751], ["M9", 380.160, 164.151], ["M9", 380.160, 169.551], ["M9", 380.160, 201.951], ["M9", 380.160, 207.351], ["M9", 380.160, 212.751]]
