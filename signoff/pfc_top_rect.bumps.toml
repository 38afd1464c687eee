# Written by signoff/bumps.py for a die of 362.880 x 228.960 um.
[power]
sources.VDD = [
  ["M9", 19.4, 19.4], ["M9", 19.4, 25.0], ["M9", 19.4, 30.6], ["M9", 25.0, 19.4], ["M9", 25.0, 25.0], ["M9", 25.0, 30.6], ["M9", 30.6, 19.4], ["M9", 30.6, 25.0], ["M9", 30.6, 30.6],
  ["M9", 19.4, 69.4], ["M9", 19.4, 75.0], ["M9", 19.4, 80.6], ["M9", 25.0, 69.4], ["M9", 25.0, 75.0], ["M9", 25.0, 80.6], ["M9", 30.6, 69.4], ["M9", 30.6, 75.0], ["M9", 30.6, 80.6],
  ["M9", 19.4, 119.4], ["M9", 19.4, 125.0], ["M9", 19.4, 130.6], ["M9", 25.0, 119.4], ["M9", 25.0, 125.0], ["M9", 25.0, 130.6], ["M9", 30.6, 119.4], ["M9", 30.6, 125.0], ["M9", 30.6, 130.6],
  ["M9", 19.4, 169.4], ["M9", 19.4, 175.0], ["M9", 19.4, 180.6], ["M9", 25.0, 169.4], ["M9", 25.0, 175.0], ["M9", 25.0, 180.6], ["M9", 30.6, 169.4], ["M9", 30.6, 175.0], ["M9", 30.6, 180.6],
  ["M9", 69.4, 19.4], ["M9", 69.4, 25.0], ["M9", 69.4, 30.6], ["M9", 75.0, 19.4], ["M9", 75.0, 25.0], ["M9", 75.0, 30.6], ["M9", 80.6, 19.4], ["M9", 80.6, 25.0], ["M9", 80.6, 30.6],
  ["M9", 69.4, 69.4], ["M9", 69.4, 75.0], ["M9", 69.4, 80.6], ["M9", 75.0, 69.4], ["M9", 75.0, 75.0], ["M9", 75.0, 80.6], ["M9", 80.6, 69.4], ["M9", 80.6, 75.0], ["M9", 80.6, 80.6],
  ["M9", 69.4, 119.4], ["M9", 69.4, 125.0], ["M9", 69.4, 130.6], ["M9", 75.0, 119.4], ["M9", 75.0, 125.0], ["M9", 75.0, 130.6], ["M9", 80.6, 119.4], ["M9", 80.6, 125.0], ["M9", 80.6, 130.6],
  ["M9", 69.4, 169.4], ["M9", 69.4, 175.0], ["M9", 69.4, 180.6], ["M9", 75.0, 169.4], ["M9", 75.0, 175.0], ["M9", 75.0, 180.6], ["M9", 80.6, 169.4], ["M9", 80.6, 175.0], ["M9", 80.6, 180.6],
  ["M9", 119.4, 19.4], ["M9", 119.4, 25.0], ["M9", 119.4, 30.6], ["M9", 125.0, 19.4], ["M9", 125.0, 25.0], ["M9", 125.0, 30.6], ["M9", 130.6, 19.4], ["M9", 130.6, 25.0], ["M9", 130.6, 30.6],
  ["M9", 119.4, 69.4], ["M9", 119.4, 75.0], ["M9", 119.4, 80.6], ["M9", 125.0, 69.4], ["M9", 125.0, 75.0], ["M9", 125.0, 80.6], ["M9", 130.6, 69.4], ["M9", 130.6, 75.0], ["M9", 130.6, 80.6],
  ["M9", 119.4, 119.4], ["M9", 119.4, 125.0], ["M9", 119.4, 130.6], ["M9", 125.0, 119.4], ["M9", 125.0, 125.0], ["M9", 125.0, 130.6], ["M9", 130.6, 119.4], ["M9", 130.6, 125.0], ["M9", 130.6, 130.6],
  ["M9", 119.4, 169.4], ["M9", 119.4, 175.0], ["M9", 119.4, 180.6], ["M9", 125.0, 169.4], ["M9", 125.0, 175.0], ["M9", 125.0, 180.6], ["M9", 130.6, 169.4], ["M9", 130.6, 175.0], ["M9", 130.6, 180.6],
  ["M9", 169.4, 19.4], ["M9", 169.4, 25.0], ["M9", 169.4, 30.6], ["M9", 175.0, 19.4], ["M9", 175.0, 25.0], ["M9", 175.0, 30.6], ["M9", 180.6, 19.4], ["M9", 180.6, 25.0], ["M9", 180.6, 30.6],
  ["M9", 169.4, 69.4], ["M9", 169.4, 75.0], ["M9", 169.4, 80.6], ["M9", 175.0, 69.4], ["M9", 175.0, 75.0], ["M9", 175.0, 80.6], ["M9", 180.6, 69.4], ["M9", 180.6, 75.0], ["M9", 180.6, 80.6],
  ["M9", 169.4, 119.4], ["M9", 169.4, 125.0], ["M9", 169.4, 130.6], ["M9", 175.0, 119.4], ["M9", 175.0, 125.0], ["M9", 175.0, 130.6], ["M9", 180.6, 119.4], ["M9", 180.6, 125.0], ["M9", 180.6, 130.6],
  ["M9", 169.4, 169.4], ["M9", 169.4, 175.0], ["M9", 169.4, 180.6], ["M9", 175.0, 169.4], ["M9", 175.0, 175.0], ["M9", 175.0, 180.6], ["M9", 180.6, 169.4], ["M9", 180.6, 175.0], ["M9", 180.6, 180.6],
  ["M9", 219.4, 19.4], ["M9", 219.4, 25.0], ["M9", 219.4, 30.6], ["M9", 225.0, 19.4], ["M9", 225.0, 25.0], ["M9", 225.0, 30.6], ["M9", 230.6, 19.4], ["M9", 230.6, 25.0], ["M9", 230.6, 30.6],
  ["M9", 219.4, 69.4], ["M9", 219.4, 75.0], ["M9", 219.4, 80.6], ["M9", 225.0, 69.4], ["M9", 225.0, 75.0], ["M9", 225.0, 80.6], ["M9", 230.6, 69.4], ["M9", 230.6, 75.0], ["M9", 230.6, 80.6],
  ["M9", 219.4, 119.4], ["M9", 219.4, 125.0], ["M9", 219.4, 130.6], ["M9", 225.0, 119.4], ["M9", 225.0, 125.0], ["M9", 225.0, 130.6], ["M9", 230.6, 119.4], ["M9", 230.6, 125.0], ["M9", 230.6, 130.6],
  ["M9", 219.4, 169.4], ["M9", 219.4, 175.0], ["M9", 219.4, 180.6], ["M9", 225.0, 169.4], ["M9", 225.0, 175.0], ["M9", 225.0, 180.6], ["M9", 230.6, 169.4], ["M9", 230.6, 175.0], ["M9", 230.6, 180.6],
  ["M9", 269.4, 19.4], ["M9", 269.4, 25.0], ["M9", 269.4, 30.6], ["M9", 275.0, 19.4], ["M9", 275.0, 25.0], ["M9", 275.0, 30.6], ["M9", 280.6, 19.4], ["M9", 280.6, 25.0], ["M9", 280.6, 30.6],
  ["M9", 269.4, 69.4], ["M9", 269.4, 75.0], ["M9", 269.4, 80.6], ["M9", 275.0, 69.4], ["M9", 275.0, 75.0], ["M9", 275.0, 80.6], ["M9", 280.6, 69.4], ["M9", 280.6, 75.0], ["M9", 280.6, 80.6],
  ["M9", 269.4, 119.4], ["M9", 269.4, 125.0], ["M9", 269.4, 130.6], ["M9", 275.0, 119.4], ["M9", 275.0, 125.0], ["M9", 275.0, 130.6], ["M9", 280.6, 119.4], ["M9", 280.6, 125.0], ["M9", 280.6, 130.6],
  ["M9", 269.4, 169.4], ["M9", 269.4, 175.0], ["M9", 269.4, 180.6], ["M9", 275.0, 169.4], ["M9", 275.0, 175.0], ["M9", 275.0, 180.6], ["M9", 280.6, 169.4], ["M9", 280.6, 175.0], ["M9", 280.6, 180.6],
  ["M9", 319.4, 19.4], ["M9", 319.4, 25.0], ["M9", 319.4, 30.6], ["M9", 325.0, 19.4], ["M9", 325.0, 25.0], ["M9", 325.0, 30.6], ["M9", 330.6, 19.4], ["M9", 330.6, 25.0], ["M9", 330.6, 30.6],
  ["M9", 319.4, 69.4], ["M9", 319.4, 75.0], ["M9", 319.4, 80.6], ["M9", 325.0, 69.4], ["M9", 325.0, 75.0], ["M9", 325.0, 80.6], ["M9", 330.6, 69.4], ["M9", 330.6, 75.0], ["M9", 330.6, 80.6],
  ["M9", 319.4, 119.4], ["M9", 319.4, 125.0], ["M9", 319.4, 130.6], ["M9", 325.0, 119.4], ["M9", 325.0, 125.0], ["M9", 325.0, 130.6], ["M9", 330.6, 119.4], ["M9", 330.6, 125.0], ["M9", 330.6, 130.6],
  ["M9", 319.4, 169.4], ["M9", 319.4, 175.0], ["M9", 319.4, 180.6], ["M9", 325.0, 169.4], ["M9", 325.0, 175.0], ["M9", 325.0, 180.6], ["M9", 330.6, 169.4], ["M9", 330.6, 175.0], ["M9", 330.6, 180.6],
]
sources.VSS = [
  ["M9", 44.4, 44.4], ["M9", 44.4, 50.0], ["M9", 44.4, 55.6], ["M9", 50.0, 44.4], ["M9", 50.0, 50.0], ["M9", 50.0, 55.6], ["M9", 55.6, 44.4], ["M9", 55.6, 50.0], ["M9", 55.6, 55.6],
  ["M9", 44.4, 94.4], ["M9", 44.4, 100.0], ["M9", 44.4, 105.6], ["M9", 50.0, 94.4], ["M9", 50.0, 100.0], ["M9", 50.0, 105.6], ["M9", 55.6, 94.4], ["M9", 55.6, 100.0], ["M9", 55.6, 105.6],
  ["M9", 44.4, 144.4], ["M9", 44.4, 150.0], ["M9", 44.4, 155.6], ["M9", 50.0, 144.4], ["M9", 50.0, 150.0], ["M9", 50.0, 155.6], ["M9", 55.6, 144.4], ["M9", 55.6, 150.0], ["M9", 55.6, 155.6],
  ["M9", 44.4, 194.4], ["M9", 44.4, 200.0], ["M9", 44.4, 205.6], ["M9", 50.0, 194.4], ["M9", 50.0, 200.0], ["M9", 50.0, 205.6], ["M9", 55.6, 194.4], ["M9", 55.6, 200.0], ["M9", 55.6, 205.6],
  ["M9", 94.4, 44.4], ["M9", 94.4, 50.0], ["M9", 94.4, 55.6], ["M9", 100.0, 44.4], ["M9", 100.0, 50.0], ["M9", 100.0, 55.6], ["M9", 105.6, 44.4], ["M9", 105.6, 50.0], ["M9", 105.6, 55.6],
  ["M9", 94.4, 94.4], ["M9", 94.4, 100.0], ["M9", 94.4, 105.6], ["M9", 100.0, 94.4], ["M9", 100.0, 100.0], ["M9", 100.0, 105.6], ["M9", 105.6, 94.4], ["M9", 105.6, 100.0], ["M9", 105.6, 105.6],
  ["M9", 94.4, 144.4], ["M9", 94.4, 150.0], ["M9", 94.4, 155.6], ["M9", 100.0, 144.4], ["M9", 100.0, 150.0], ["M9", 100.0, 155.6], ["M9", 105.6, 144.4], ["M9", 105.6, 150.0], ["M9", 105.6, 155.6],
  ["M9", 94.4, 194.4], ["M9", 94.4, 200.0], ["M9", 94.4, 205.6], ["M9", 100.0, 194.4], ["M9", 100.0, 200.0], ["M9", 100.0, 205.6], ["M9", 105.6, 194.4], ["M9", 105.6, 200.0], ["M9", 105.6, 205.6],
  ["M9", 144.4, 44.4], ["M9", 144.4, 50.0], ["M9", 144.4, 55.6], ["M9", 150.0, 44.4], ["M9", 150.0, 50.0], ["M9", 150.0, 55.6], ["M9", 155.6, 44.4], ["M9", 155.6, 50.0], ["M9", 155.6, 55.6],
  ["M9", 144.4, 94.4], ["M9", 144.4, 100.0], ["M9", 144.4, 105.6], ["M9", 150.0, 94.4], ["M9", 150.0, 100.0], ["M9", 150.0, 105.6], ["M9", 155.6, 94.4], ["M9", 155.6, 100.0], ["M9", 155.6, 105.6],
  ["M9", 144.4, 144.4], ["M9", 144.4, 150.0], ["M9", 144.4, 155.6], ["M9", 150.0, 144.4], ["M9", 150.0, 150.0], ["M9", 150.0, 155.6], ["M9", 155.6, 144.4], ["M9", 155.6, 150.0], ["M9", 155.6, 155.6],
  ["M9", 144.4, 194.4], ["M9", 144.4, 200.0], ["M9", 144.4, 205.6], ["M9", 150.0, 194.4], ["M9", 150.0, 200.0], ["M9", 150.0, 205.6], ["M9", 155.6, 194.4], ["M9", 155.6, 200.0], ["M9", 155.6, 205.6],
  ["M9", 194.4, 44.4], ["M9", 194.4, 50.0], ["M9", 194.4, 55.6], ["M9", 200.0, 44.4], ["M9", 200.0, 50.0], ["M9", 200.0, 55.6], ["M9", 205.6, 44.4], ["M9", 205.6, 50.0], ["M9", 205.6, 55.6],
  ["M9", 194.4, 94.4], ["M9", 194.4, 100.0], ["M9", 194.4, 105.6], ["M9", 200.0, 94.4], ["M9", 200.0, 100.0], ["M9", 200.0, 105.6], ["M9", 205.6, 94.4], ["M9", 205.6, 100.0], ["M9", 205.6, 105.6],
  ["M9", 194.4, 144.4], ["M9", 194.4, 150.0], ["M9", 194.4, 155.6], ["M9", 200.0, 144.4], ["M9", 200.0, 150.0], ["M9", 200.0, 155.6], ["M9", 205.6, 144.4], ["M9", 205.6, 150.0], ["M9", 205.6, 155.6],
  ["M9", 194.4, 194.4], ["M9", 194.4, 200.0], ["M9", 194.4, 205.6], ["M9", 200.0, 194.4], ["M9", 200.0, 200.0], ["M9", 200.0, 205.6], ["M9", 205.6, 194.4], ["M9", 205.6, 200.0], ["M9", 205.6, 205.6],
  ["M9", 244.4, 44.4], ["M9", 244.4, 50.0], ["M9", 244.4, 55.6], ["M9", 250.0, 44.4], ["M9", 250.0, 50.0], ["M9", 250.0, 55.6], ["M9", 255.6, 44.4], ["M9", 255.6, 50.0], ["M9", 255.6, 55.6],
  ["M9", 244.4, 94.4], ["M9", 244.4, 100.0], ["M9", 244.4, 105.6], ["M9", 250.0, 94.4], ["M9", 250.0, 100.0], ["M9", 250.0, 105.6], ["M9", 255.6, 94.4], ["M9", 255.6, 100.0], ["M9", 255.6, 105.6],
  ["M9", 244.4, 144.4], ["M9", 244.4, 150.0], ["M9", 244.4, 155.6], ["M9", 250.0, 144.4], ["M9", 250.0, 150.0], ["M9", 250.0, 155.6], ["M9", 255.6, 144.4], ["M9", 255.6, 150.0], ["M9", 255.6, 155.6],
  ["M9", 244.4, 194.4], ["M9", 244.4, 200.0], ["M9", 244.4, 205.6], ["M9", 250.0, 194.4], ["M9", 250.0, 200.0], ["M9", 250.0, 205.6], ["M9", 255.6, 194.4], ["M9", 255.6, 200.0], ["M9", 255.6, 205.6],
  ["M9", 294.4, 44.4], ["M9", 294.4, 50.0], ["M9", 294.4, 55.6], ["M9", 300.0, 44.4], ["M9", 300.0, 50.0], ["M9", 300.0, 55.6], ["M9", 305.6, 44.4], ["M9", 305.6, 50.0], ["M9", 305.6, 55.6],
  ["M9", 294.4, 94.4], ["M9", 294.4, 100.0], ["M9", 294.4, 105.6], ["M9", 300.0, 94.4], ["M9", 300.0, 100.0], ["M9", 300.0, 105.6], ["M9", 305.6, 94.4], ["M9", 305.6, 100.0], ["M9", 305.6, 105.6],
  ["M9", 294.4, 144.4], ["M9", 294.4, 150.0], ["M9", 294.4, 155.6], ["M9", 300.0, 144.4], ["M9", 300.0, 150.0], ["M9", 300.0, 155.6], ["M9", 305.6, 144.4], ["M9", 305.6, 150.0], ["M9", 305.6, 155.6],
  ["M9", 294.4, 194.4], ["M9", 294.4, 200.0], ["M9", 294.4, 205.6], ["M9", 300.0, 194.4], ["M9", 300.0, 200.0], ["M9", 300.0, 205.6], ["M9", 305.6, 194.4], ["M9", 305.6, 200.0], ["M9", 305.6, 205.6],
  ["M9", 344.4, 44.4], ["M9", 344.4, 50.0], ["M9", 344.4, 55.6], ["M9", 350.0, 44.4], ["M9", 350.0, 50.0], ["M9", 350.0, 55.6], ["M9", 355.6, 44.4], ["M9", 355.6, 50.0], ["M9", 355.6, 55.6],
  ["M9", 344.4, 94.4], ["M9", 344.4, 100.0], ["M9", 344.4, 105.6], ["M9", 350.0, 94.4], ["M9", 350.0, 100.0], ["M9", 350.0, 105.6], ["M9", 355.6, 94.4], ["M9", 355.6, 100.0], ["M9", 355.6, 105.6],
  ["M9", 344.4, 144.4], ["M9", 344.4, 150.0], ["M9", 344.4, 155.6], ["M9", 350.0, 144.4], ["M9", 350.0, 150.0], ["M9", 350.0, 155.6], ["M9", 355.6, 144.4], ["M9", 355.6, 150.0], ["M9", 355.6, 155.6],
  ["M9", 344.4, 194.4], ["M9", 344.4, 200.0], ["M9", 344.4, 205.6], ["M9", 350.0, 194.4], ["M9", 350.0, 200.0], ["M9", 350.0, 205.6], ["M9", 355.6, 194.4], ["M9", 355.6, 200.0], ["M9", 355.6, 205.6],
]
