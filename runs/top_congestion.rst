Top: the merger region
======================

The first global route of the top stopped on congestion. The router found 1% of the die asking for more than detailed routing can fill, up to 411% near (731.9, 239.4) um, where the spine meets the column east of engine 2, and 3,258 nets crossing into that column against 3,414 tracks.

The merger's region held its flip-flops alone, because synthesis names only the registers after their module. Its logic, and the repair and clock buffers, stood west of the region's edge, and 4,059 nets crossed it where the spine meets the column east of engine 2. Cells now join a region by their connections: a logic cell the region that holds most of its neighbours, a buffer or inverter the one that holds all its loads, until nothing changes, before every legalization. The first rule for buffers counted the driver too and pulled a dispatch repeater into the west region, 440 um from its load (slack -483 ps), and a later one left a slew buffer of the merger's scan enable outside the region, 80 um from its 22 loads (0.436 ns against 0.32); the rule by loads cured both.

The merger region also takes the spine's last 40 um, where the results arrive. The top fills under 4% of its tracks, so the layers below M7 keep no tracks back in global routing; with the usual quarter one gcell edge at the corner of engine 2 stayed a track short.

===================================  ==========  ==========
Figure                               Before      After
===================================  ==========  ==========
nets across the merger's edge        4,059       1,161
tightest gcell, share of capacity    411%        113%
edges over capacity                  13,753      0
detailed-routing violations          not run     0
===================================  ==========  ==========
