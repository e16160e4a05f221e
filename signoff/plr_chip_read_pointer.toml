# Releases 1.0 to 1.4: the measurement FIFO's read pointer crossing, whose flush moves it by many counts at once
kind = "block"
kit = "ihp-sg13g2"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_meas_fifo.rd_gray"]
reason = "measurement FIFO Gray pointers, synchronized each way"
