=========================================================
Random addresses over a long window (reference model)
=========================================================

1. Run
======

The workload run of the testbench measures random addresses over one window
of 1,000 cycles, which gave 3,890 channel requests per 1,000 cycles on run
dcu_top_31's RTL and 3,875 at commit ``b2d8098``. One window of that length
varies by tens of requests with the start, so the figure in the documents is
taken from the reference model over a long window. All eight hosts send a
request every cycle, each on a uniformly random channel, every channel is
always ready, and device status is 0. Each start ran 30,300 edges, and the
rate was counted over the 30,000 edges after the first 300::

    from model.dcu_model import ThroughputModel, Traffic, random_lines, NUM_HOSTS
    for latency in (10, 40):
        for seed in range(1, 11):
            model = ThroughputModel([Traffic(random_lines) for _ in range(NUM_HOSTS)],
                                    device_latency=latency, seed=seed)
            model.run(30300)
            print(latency, seed, model.channel_rate(300, 30000) / 30)

2. Result
=========

The ten starts at each device latency are summarized below.

==============  =========  =========  =====
Device latency  Lowest     Highest    Mean
==============  =========  =========  =====
10 cycles       3,859.2    3,881.9    3,868
40 cycles       3,859.2    3,881.9    3,868
==============  =========  =========  =====

The two latencies give the same counts, because with 64 table entries neither
latency limits a host, and the in-order issue at P5 decides the rate. The
documents give 3,859 to 3,882 per 1,000 cycles over 30,000 cycles, about
3,870, under the 3,900 that sequential lines meet. The testbench's window was
not lengthened.
