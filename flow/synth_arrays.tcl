# Case ROMs have generated names and are left to the memory mapping of synthesis.
memory_collect
memory_map {t:$mem_v2} {n:$auto*} %d
