# spare cells that the edit must not take, each with the routing result that ruled it out
spare_38_9 its Q pin could not be joined on Metal1 without a spacing violation to the cell's own shapes, with every other wire held (router, 32 rounds)
