// Header parse ahead of admission. It decodes the EtherType, the IP version
// and the L4 offset from the head of the ingress skid, so that E1 registers
// the parse flags and the one-hot selects of the flow-key fields. The key
// bytes themselves are picked from the registered header after E1.
module pdu_parser
  import pdu_pkg::*;
(
  input  logic [511:0] header,
  input  logic [15:0]  length,
  output logic [7:0]   flags,
  output logic [3:0]   address_select,
  output logic [11:0]  port_select
);

  // Only a few bytes of the header are decoded here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0][7:0] h;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             vlan;
  logic [15:0]      ether_type;
  logic             ipv4;
  logic             ipv6;
  logic [3:0]       ihl;
  logic [7:0]       protocol;
  logic             tcp;
  logic             udp;
  logic [6:0]       l3;
  logic [6:0]       l4;
  logic [6:0]       ip_end;
  logic [6:0]       port_end;
  logic             truncated;

  assign h = header;

  // EtherType and VLAN tag
  assign vlan = {h[12], h[13]} == 16'h8100;
  assign ether_type = vlan ? {h[16], h[17]} : {h[12], h[13]};
  assign ipv4 = ether_type == 16'h0800;
  assign ipv6 = ether_type == 16'h86DD;
  assign l3 = vlan ? 7'd18 : 7'd14;

  // IP header
  assign ihl = vlan ? h[18][3:0] : h[14][3:0];

  always_comb begin
    protocol = 8'd0;
    if (ipv4) begin
      protocol = vlan ? h[27] : h[23];
    end
    if (ipv6) begin
      protocol = vlan ? h[24] : h[20];
    end
  end

  assign tcp = (ipv4 || ipv6) && protocol == 8'd6;
  assign udp = (ipv4 || ipv6) && protocol == 8'd17;
  assign l4 = ipv6 ? l3 + 7'd40 : l3 + {1'b0, ihl, 2'b00};

  // Truncation
  assign ip_end = ipv6 ? l3 + 7'd40 : l3 + 7'd20;
  assign port_end = l4 + 7'd4;

  always_comb begin
    truncated = 1'b0;
    if (ipv4 || ipv6) begin
      if ({9'd0, ip_end} > length) begin
        truncated = 1'b1;
      end
      if ((tcp || udp) && (port_end > 7'd64 || {9'd0, port_end} > length)) begin
        truncated = 1'b1;
      end
    end
  end

  // Flags
  always_comb begin
    flags = '0;
    flags[FLAG_VLAN] = vlan;
    flags[FLAG_IPV4] = ipv4;
    flags[FLAG_IPV6] = ipv6;
    flags[FLAG_TCP] = tcp;
    flags[FLAG_UDP] = udp;
    flags[FLAG_NON_IP] = !ipv4 && !ipv6;
    flags[FLAG_IPV4_OPTIONS] = ipv4 && ihl > 4'd5;
    flags[FLAG_TRUNCATED] = truncated;
  end

  // Key field selects
  // Every L4 offset that leaves the ports inside the 64 header bytes is
  // 14 + 4k for k = 0 to 11, the IPv6 ones (54, 58) included.
  assign address_select = {ipv6 && vlan, ipv6 && !vlan, ipv4 && vlan, ipv4 && !vlan};

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      port_select[k] = (tcp || udp) && l4 == 7'(14 + 4 * k);
    end
  end

endmodule
