// =============================================================================
// ethernet.hpp    RGMII PHYs and the hosts behind them
// =============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

namespace tb {

uint32_t crc32(const uint8_t* data, size_t size);

struct Address {
    std::array<uint8_t, 6> mac{};
    uint32_t ip = 0;
    uint16_t port = 0;
};

// PHY with RGMII towards the hub and in-band status between frames
class Phy {
public:
    explicit Phy(unsigned port) : port_(port) {}

    // Pad values for the half period that starts at an RX clock edge
    void drive(bool rising, uint8_t& rxd, bool& ctl);

    // Hub transmit pads, sampled at each TXC edge
    void sample(bool txc, uint8_t txd, bool ctl, int64_t now);

    void send(std::vector<uint8_t> frame) { to_hub_.push_back(std::move(frame)); }
    void set_up(bool up) { up_ = up; }
    bool up() const { return up_ && !held_in_reset; }
    bool sending() const { return position_ > 0 || !to_hub_.empty(); }

    bool held_in_reset = true;  // phy_reset_n low

    // Frame from the hub, preamble included; lost when the link was down
    std::function<void(std::vector<uint8_t>&&, bool lost, int64_t now)> on_frame;
    uint64_t frames_out = 0;
    uint64_t frames_in = 0;
    uint64_t frames_lost = 0;

private:
    unsigned port_;
    bool up_ = true;
    std::deque<std::vector<uint8_t>> to_hub_;
    std::vector<uint8_t> current_;
    size_t position_ = 0;
    unsigned gap_ = 12;
    bool txc_last_ = false;
    uint8_t low_ = 0;
    bool enable_ = false;
    bool frame_lost_ = false;
    std::vector<uint8_t> receiving_;
};

struct RegisterRequest {
    uint16_t type = 0x0010;
    uint32_t address = 0;
    uint32_t data = 0;
    // response: status, data; status -1 for no response in time
    std::function<void(int status, uint32_t data)> done;
};

struct HostConfig {
    uint32_t window = 16;           // MEPs the host can hold
    double grant_delay_us = 1.0;    // from a MEP to the grant that frees it
    double refresh_us = 50.0;       // grant repeated this often, 0 never
    uint16_t epoch = 1;
    bool strict = false;            // late copies and older epochs dropped, window only moves on
};

class Host {
public:
    Host(unsigned port, Phy& phy);

    void tick(int64_t now);
    void receive(std::vector<uint8_t>&& frame, bool lost, int64_t now);

    void lose_credits(unsigned count) { lose_credits_ += count; }
    void lose_meps(unsigned count) { lose_meps_ += count; }
    void request(const RegisterRequest& request) { requests_.push_back(request); }
    void restart_registers() { opened_ = false; }
    void forget_ident() { have_ident_ = false; }
    bool requests_idle() const { return requests_.empty() && !waiting_; }

    // Credit rules
    void start() { started_ = true; }
    void restart(int64_t now);
    void hold(bool on, int64_t until = 0);
    bool started() const { return started_; }

    // Store scenarios: grants held while not consuming, a restart with a new
    // epoch, and one credit message that leaves the host's own grant alone
    bool consuming = true;
    void restart_with_credit(uint32_t grant, int64_t now);
    void send_credit(uint16_t epoch, uint32_t grant);

    HostConfig config;
    Address own, hub;
    bool arp_done = false;
    unsigned arp_sent = 0;
    uint64_t meps = 0;
    uint64_t header_only = 0;
    uint64_t credits_sent = 0;
    uint64_t credits_lost = 0;
    uint64_t bytes = 0;
    int64_t first_mep = -1, last_mep = -1;
    uint64_t late_copies = 0;
    uint64_t old_epoch_meps = 0;
    uint64_t broadcast = 0;
    std::vector<int64_t> header_only_times;
    std::vector<int64_t> restart_times;
    uint16_t mep_epoch = 1;  // epoch the MEP handed to on_mep must carry

    // checks
    std::function<void(const std::string&)> error;
    std::function<void(const std::string&)> rule_error;
    std::function<void(const std::vector<uint8_t>& payload, bool lost, int64_t now)> on_mep;

private:
    void send_udp(uint16_t destination_port, const std::vector<uint8_t>& payload);
    void send_grant(uint32_t grant, int64_t now);
    void mep(const std::vector<uint8_t>& payload, bool lost, int64_t now);
    void response(const std::vector<uint8_t>& payload);
    void strict_mep(const std::vector<uint8_t>& payload, bool dropped, int64_t now);
    bool granted_with(uint16_t epoch) const;

    unsigned port_;
    Phy& phy_;
    uint16_t ident_ = 0;
    bool have_ident_ = false;
    uint16_t hub_ident_ = 0;
    int64_t arp_time_ = 0;
    unsigned lose_credits_ = 0;
    unsigned lose_meps_ = 0;
    bool have_grant_ = false;
    uint32_t grant_ = 0;
    int64_t last_grant_time_ = 0;
    struct GrantDue {
        int64_t time;
        uint32_t grant;
        bool always;
    };
    std::deque<GrantDue> grants_due_;

    // credit rules of a strict host
    bool started_ = false;
    bool held_ = false;
    int64_t held_until_ = 0;
    bool unicast_seen_ = false;
    bool records_seen_ = false;  // a MEP with records has come, lost or not
    uint32_t last_ = 0xFFFFFFFFu;  // last MEP consumed or given up
    uint16_t record_epoch_ = 0;
    bool have_record_epoch_ = false;
    std::vector<uint16_t> granted_epochs_;
    std::deque<std::pair<uint32_t, uint32_t>> consumed_;  // sequence, CRC of the payload

    // register client, port 0
    std::deque<RegisterRequest> requests_;
    bool opened_ = false;
    bool waiting_ = false;
    uint16_t sequence_ = 0x1200;
    uint16_t waiting_type_ = 0;
    int64_t sent_time_ = 0;
    unsigned retries_ = 0;
    int completed_sequence_ = -1;  // last answered request that was sent more than once
};

}  // namespace tb
