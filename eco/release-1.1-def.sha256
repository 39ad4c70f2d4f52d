3b90590cc5991f84a61ad30ffe11183341a003c1a7b206673c53d32d01fa2359  6_final.def
