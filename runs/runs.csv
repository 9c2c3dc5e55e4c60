run,commit,stage reached,WNS slow (ns),TNS slow (ns),hold WNS fast (ns),overflow,DRC,cell area (um2),record
001,1baf730,grid,,,,,,624785,001-grid-islands.rst
002,1baf730,placed (fenced bays; no setup margin),-0.188,-0.796,-0.268,,,654715,002-placement-bays.rst
003,1baf730,placed,+0.006,0,-0.269,,,663669,003-placement-timing.rst
