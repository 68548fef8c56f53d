group,place,setup func SS before,setup func SS after,hold func FF before,hold func FF after,setup shift SS before,setup shift SS after,hold shift FF before,hold shift FF after,setup func FF before,setup func FF after,hold func SS before,hold func SS after,setup shift FF before,setup shift FF after,hold shift SS before,hold shift SS after
ingress,u_quad0,32.3,46.6,61.1,63.7,6682.3,6696.6,61.1,63.7,161.9,177.9,87.5,92.1,6811.9,6827.9,87.5,92.1
ingress,u_quad1,32.9,45.2,61.0,62.9,6682.9,6695.2,61.0,62.9,162.6,176.5,87.3,94.2,6812.6,6826.5,87.3,94.2
ingress,u_quad2,25.0,17.4,94.2,96.9,6675.0,6667.4,94.2,96.9,136.8,128.4,129.7,135.6,6786.8,6778.4,129.7,135.6
ingress,u_quad3,26.0,13.3,94.9,97.4,6676.0,6663.3,94.9,97.4,136.9,128.4,131.1,136.5,6786.9,6778.4,131.1,136.5
ready,u_quad0,144.3,113.2,76.6,87.7,6794.3,6763.2,76.6,87.7,220.7,210.0,143.4,165.9,6870.7,6860.0,143.4,165.9
room,u_quad0,415.4,196.8,76.6,77.3,9415.4,9196.8,76.6,77.3,681.6,579.8,162.7,166.6,9681.6,9579.8,162.7,166.6
room,u_quad1,355.6,237.6,73.3,92.5,9355.6,9237.6,73.3,92.5,660.1,601.5,156.0,202.1,9660.1,9601.5,156.0,202.1
room,u_quad2,375.4,399.7,76.8,76.4,9375.4,9399.7,76.8,76.4,668.9,677.9,163.7,164.9,9668.9,9677.9,163.7,164.9
room,u_quad3,409.9,236.3,74.1,81.8,9409.9,9236.3,74.1,81.8,684.6,600.2,154.9,178.1,9684.6,9600.2,154.9,178.1
peers,u_quad0,409.9,262.8,76.6,77.3,9409.9,9262.8,76.6,77.3,684.6,611.7,156.0,166.6,9684.6,9611.7,156.0,166.6
peers,u_quad1,375.4,236.3,73.3,92.5,9375.4,9236.3,73.3,92.5,668.9,600.2,158.4,202.1,9668.9,9600.2,158.4,202.1
peers,u_quad2,323.5,196.8,76.8,76.4,9323.5,9196.8,76.8,76.4,652.8,579.8,154.9,164.9,9652.8,9579.8,154.9,164.9
peers,u_quad3,269.5,237.1,74.1,81.8,9269.5,9237.1,74.1,81.8,628.0,596.1,162.5,178.1,9628.0,9596.1,162.5,178.1
symbols,u_quad0,701.3,647.7,47.0,38.2,9701.3,9647.7,47.0,38.2,818.3,807.7,88.7,86.0,9818.3,9807.7,88.7,86.0
symbols,u_quad1,698.1,656.9,42.3,36.5,9698.1,9656.9,42.3,36.5,816.1,809.7,81.5,80.0,9816.1,9809.7,81.5,80.0
symbols,u_quad2,670.6,656.4,48.2,43.2,9670.6,9656.4,48.2,43.2,807.6,812.3,102.2,103.2,9807.6,9812.3,102.2,103.2
symbols,u_quad3,676.3,651.5,48.2,37.6,9676.3,9651.5,48.2,37.6,810.1,810.5,101.1,88.0,9810.1,9810.5,101.1,88.0
settings,u_quad0,431.6,486.0,43.3,54.0,9431.6,9486.0,43.3,54.0,728.7,743.2,133.8,161.8,9728.7,9743.2,133.8,161.8
settings,u_quad1,409.3,484.0,93.7,45.3,9409.3,9484.0,93.7,45.3,717.0,740.2,241.2,131.5,9717.0,9740.2,241.2,131.5
settings,u_quad2,260.8,334.1,134.5,144.8,9260.8,9334.1,134.5,144.8,629.9,652.5,290.6,328.0,9629.9,9652.5,290.6,328.0
settings,u_quad3,272.7,316.2,144.1,130.6,9272.7,9316.2,144.1,130.6,641.8,646.7,321.1,311.0,9641.8,9646.7,321.1,311.0
status,u_quad0,423.7,428.9,95.1,90.4,9423.7,9428.9,95.1,90.4,688.0,690.6,193.8,186.0,9688.0,9690.6,193.8,186.0
status,u_quad1,407.7,463.6,95.9,86.1,9407.7,9463.6,95.9,86.1,679.8,704.2,198.8,176.3,9679.8,9704.2,198.8,176.3
status,u_quad2,287.9,290.2,75.2,68.7,9287.9,9290.2,75.2,68.7,609.6,614.0,159.1,147.5,9609.6,9614.0,159.1,147.5
status,u_quad3,317.1,311.6,75.3,69.9,9317.1,9311.6,75.3,69.9,638.5,618.3,158.8,148.6,9638.5,9618.3,158.8,148.6
reset,u_quad0,379.6,409.7,168.4,153.5,9379.6,9409.7,168.4,153.5,680.1,698.4,361.9,341.0,9680.1,9698.4,361.9,341.0
reset,u_quad1,374.1,402.6,172.9,157.7,9374.1,9402.6,172.9,157.7,674.9,693.8,366.8,347.9,9674.9,9693.8,366.8,347.9
reset,u_quad2,675.8,576.8,34.3,73.2,9675.8,9576.8,34.4,73.2,829.4,787.6,109.4,196.6,9829.4,9787.6,109.4,196.6
reset,u_quad3,616.5,595.8,59.3,67.1,9616.5,9595.8,59.3,67.1,800.9,794.7,163.8,177.1,9800.9,9794.7,163.8,177.1
scan,u_quad0,339.3,345.2,44.1,44.5,6639.3,6645.2,44.1,44.5,504.2,509.0,111.2,107.5,6804.2,6809.0,111.2,107.5
scan,u_quad1,360.4,382.7,43.1,37.8,6660.4,6682.7,43.1,37.8,517.2,527.7,107.8,92.3,6817.2,6827.7,107.8,92.3
scan,u_quad2,362.5,336.6,51.3,53.1,6662.5,6636.6,51.3,53.1,515.1,509.3,125.3,128.3,6815.1,6809.3,125.3,128.3
scan,u_quad3,338.0,329.7,46.2,42.1,6638.0,6629.7,46.2,42.1,503.5,505.5,113.6,104.5,6803.5,6805.5,113.6,104.5
