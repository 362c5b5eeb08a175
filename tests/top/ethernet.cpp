// =============================================================================
// ethernet.cpp    RGMII PHYs and the hosts behind them
// =============================================================================

#include "ethernet.hpp"

#include <cstdio>

namespace tb {

namespace {

constexpr uint16_t kPortMep      = 50000;
constexpr uint16_t kPortCredit   = 50001;
constexpr uint16_t kPortRegister = 50002;
constexpr int64_t kMicrosecond   = 1000000;
constexpr uint32_t kBroadcastIp  = 0xFFFFFFFFu;
constexpr size_t kCopiesKept     = 256;

const std::array<uint8_t, 6> kBroadcastMac = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};

// Serial-number order of 32-bit sequence numbers and 16-bit epochs
bool newer(uint32_t a, uint32_t b) { return static_cast<int32_t>(a - b) > 0; }
bool epoch_before(uint16_t a, uint16_t b) { return static_cast<int16_t>(a - b) < 0; }

void put16(std::vector<uint8_t>& out, uint16_t value)
{
    out.push_back(static_cast<uint8_t>(value >> 8));
    out.push_back(static_cast<uint8_t>(value));
}

void put32(std::vector<uint8_t>& out, uint32_t value)
{
    put16(out, static_cast<uint16_t>(value >> 16));
    put16(out, static_cast<uint16_t>(value));
}

uint16_t get16(const uint8_t* p) { return static_cast<uint16_t>((p[0] << 8) | p[1]); }
uint32_t get32(const uint8_t* p) { return (static_cast<uint32_t>(get16(p)) << 16) | get16(p + 2); }

void put_mac(std::vector<uint8_t>& out, const std::array<uint8_t, 6>& mac)
{
    out.insert(out.end(), mac.begin(), mac.end());
}

bool same_mac(const uint8_t* p, const std::array<uint8_t, 6>& mac)
{
    for (int i = 0; i < 6; ++i)
        if (p[i] != mac[i])
            return false;
    return true;
}

uint16_t ip_checksum(const uint8_t* header, size_t size)
{
    uint32_t sum = 0;
    for (size_t i = 0; i + 1 < size; i += 2)
        sum += get16(header + i);
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return static_cast<uint16_t>(~sum);
}

std::string ip_text(uint32_t ip)
{
    char text[20];
    std::snprintf(text, sizeof text, "%u.%u.%u.%u", ip >> 24, (ip >> 16) & 255, (ip >> 8) & 255, ip & 255);
    return text;
}

// Preamble, SFD, padding to 60 bytes and FCS around a frame
std::vector<uint8_t> wrap(std::vector<uint8_t> frame)
{
    while (frame.size() < 60)
        frame.push_back(0);
    const uint32_t fcs = crc32(frame.data(), frame.size());
    for (int i = 0; i < 4; ++i)
        frame.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
    std::vector<uint8_t> out(7, 0x55);
    out.push_back(0xD5);
    out.insert(out.end(), frame.begin(), frame.end());
    return out;
}

}  // namespace

uint32_t crc32(const uint8_t* data, size_t size)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < size; ++i) {
        crc ^= data[i];
        for (int b = 0; b < 8; ++b)
            crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
    }
    return ~crc;
}

// =============================================================================
// PHY
// =============================================================================

void Phy::drive(bool rising, uint8_t& rxd, bool& ctl)
{
    if (rising) {
        if (position_ == 0 && gap_ >= 12 && !to_hub_.empty() && up()) {
            current_ = std::move(to_hub_.front());
            to_hub_.pop_front();
        }
        if (position_ < current_.size() && up()) {
            rxd = current_[position_] & 15;
            ctl = true;
        } else {
            // in-band status: link, 1000 Mb/s, full duplex
            if (position_ != 0 || !current_.empty()) {
                current_.clear();
                position_ = 0;
                gap_ = 0;
                ++frames_in;
            }
            if (gap_ < 12)
                ++gap_;
            rxd = up() ? 0xD : 0x0;
            ctl = false;
        }
        return;
    }
    if (position_ < current_.size() && up()) {
        rxd = current_[position_++] >> 4;
        ctl = true;
    } else {
        rxd = up() ? 0xD : 0x0;
        ctl = false;
    }
}

void Phy::sample(bool txc, uint8_t txd, bool ctl, int64_t now)
{
    if (txc == txc_last_ || held_in_reset)
        return;
    txc_last_ = txc;
    if (txc) {
        low_ = txd;
        if (!ctl && !receiving_.empty()) {
            ++frames_out;
            if (frame_lost_)
                ++frames_lost;
            if (on_frame)
                on_frame(std::move(receiving_), frame_lost_, now);
            receiving_.clear();
        }
        if (ctl && receiving_.empty())
            frame_lost_ = !up();
        enable_ = ctl;
        return;
    }
    if (enable_) {
        receiving_.push_back(static_cast<uint8_t>(low_ | (txd << 4)));
        if (!up())
            frame_lost_ = true;
    }
    (void)port_;
}

// =============================================================================
// Host
// =============================================================================

Host::Host(unsigned port, Phy& phy) : port_(port), phy_(phy)
{
    own.mac = {0x02, 0x00, 0x00, 0x00, 0x10, static_cast<uint8_t>(port)};
    own.ip = 0xC0A86464u + port;  // 192.168.100.100 + n
    own.port = static_cast<uint16_t>(40000 + port);
    hub.mac = {0x02, 0x54, 0x4B, 0x00, 0x00, static_cast<uint8_t>(port)};
    hub.ip = 0xC0A8640Au + port;  // 192.168.100.10 + n
}

void Host::send_udp(uint16_t destination_port, const std::vector<uint8_t>& payload)
{
    std::vector<uint8_t> f;
    put_mac(f, hub.mac);
    put_mac(f, own.mac);
    put16(f, 0x0800);

    const size_t ip_start = f.size();
    f.push_back(0x45);
    f.push_back(0x00);
    put16(f, static_cast<uint16_t>(28 + payload.size()));
    put16(f, ident_++);
    put16(f, 0x4000);
    f.push_back(64);
    f.push_back(17);
    put16(f, 0);
    put32(f, own.ip);
    put32(f, hub.ip);
    const uint16_t checksum = ip_checksum(f.data() + ip_start, 20);
    f[ip_start + 10] = static_cast<uint8_t>(checksum >> 8);
    f[ip_start + 11] = static_cast<uint8_t>(checksum);

    put16(f, own.port);
    put16(f, destination_port);
    put16(f, static_cast<uint16_t>(8 + payload.size()));
    put16(f, 0);
    f.insert(f.end(), payload.begin(), payload.end());
    phy_.send(wrap(std::move(f)));
}

void Host::send_grant(uint32_t grant, int64_t now)
{
    grant_ = grant;
    have_grant_ = true;
    last_grant_time_ = now;
    if (!granted_with(config.epoch))
        granted_epochs_.push_back(config.epoch);
    if (lose_credits_ > 0) {
        --lose_credits_;
        ++credits_lost;
        return;
    }
    std::vector<uint8_t> message;
    put16(message, 0x0001);
    put16(message, config.epoch);
    put32(message, grant);
    send_udp(kPortCredit, message);
    ++credits_sent;
}

void Host::restart_with_credit(uint32_t grant, int64_t now)
{
    ++config.epoch;
    grants_due_.clear();
    send_grant(grant, now);
}

void Host::send_credit(uint16_t epoch, uint32_t grant)
{
    std::vector<uint8_t> message;
    put16(message, 0x0001);
    put16(message, epoch);
    put32(message, grant);
    send_udp(kPortCredit, message);
}

void Host::tick(int64_t now)
{
    if (!phy_.up())
        return;

    // one ARP request, repeated only when unanswered
    if (!arp_done) {
        if (arp_sent == 0 || now - arp_time_ > 100 * kMicrosecond) {
            std::vector<uint8_t> f;
            put_mac(f, {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF});
            put_mac(f, own.mac);
            put16(f, 0x0806);
            put16(f, 1);
            put16(f, 0x0800);
            f.push_back(6);
            f.push_back(4);
            put16(f, 1);
            put_mac(f, own.mac);
            put32(f, own.ip);
            put_mac(f, {0, 0, 0, 0, 0, 0});
            put32(f, hub.ip);
            phy_.send(wrap(std::move(f)));
            arp_time_ = now;
            if (arp_sent++ > 0 && error)
                error("ARP request unanswered for 100 us, sent again");
        }
        return;
    }

    // grants
    if (held_ && held_until_ > 0 && now >= held_until_)
        held_ = false;
    if (!held_ && consuming) {
        if (!have_grant_ && started_)
            send_grant(last_ + config.window, now);
        while (!grants_due_.empty() && grants_due_.front().time <= now) {
            const GrantDue due = grants_due_.front();
            grants_due_.pop_front();
            if (due.always || static_cast<int32_t>(due.grant - grant_) > 0)
                send_grant(due.grant, now);
        }
        if (have_grant_ && config.refresh_us > 0 &&
            now - last_grant_time_ > static_cast<int64_t>(config.refresh_us * kMicrosecond))
            send_grant(grant_, now);
    }

    // register requests
    if (waiting_ && now - sent_time_ > 40 * kMicrosecond) {
        waiting_ = false;
        if (++retries_ > 3) {
            retries_ = 0;
            if (waiting_type_ != 0x0012 && !requests_.empty()) {
                if (requests_.front().done)
                    requests_.front().done(-1, 0);
                requests_.pop_front();
            }
            opened_ = false;
        } else {
            --sequence_;
        }
    }
    if (!waiting_ && !requests_.empty() && port_ == 0) {
        std::vector<uint8_t> message;
        const RegisterRequest& r = requests_.front();
        ++sequence_;
        waiting_type_ = opened_ ? r.type : 0x0012;
        put16(message, waiting_type_);
        put16(message, sequence_);
        put32(message, opened_ ? r.address : 0);
        put32(message, opened_ ? r.data : 0);
        send_udp(kPortRegister, message);
        waiting_ = true;
        sent_time_ = now;
    }
}

void Host::receive(std::vector<uint8_t>&& frame, bool lost, int64_t now)
{
    auto fail = [&](const std::string& text) {
        if (error)
            error("frame " + std::to_string(phy_.frames_out) + ": " + text);
    };

    // preamble and FCS
    if (frame.size() < 8 + 64) {
        fail(std::to_string(frame.size()) + " bytes with preamble, shorter than the minimum frame");
        return;
    }
    for (int i = 0; i < 7; ++i)
        if (frame[i] != 0x55) {
            fail("bad preamble");
            return;
        }
    if (frame[7] != 0xD5) {
        fail("bad SFD");
        return;
    }
    const uint8_t* f = frame.data() + 8;
    const size_t size = frame.size() - 8;
    const uint32_t fcs = static_cast<uint32_t>(f[size - 4]) | (static_cast<uint32_t>(f[size - 3]) << 8) |
                         (static_cast<uint32_t>(f[size - 2]) << 16) | (static_cast<uint32_t>(f[size - 1]) << 24);
    if (crc32(f, size - 4) != fcs) {
        fail("FCS error");
        return;
    }
    if (!same_mac(f + 6, hub.mac))
        fail("source MAC is not the port's own");

    const uint16_t type = get16(f + 12);
    if (type == 0x0806) {
        const uint8_t* a = f + 14;
        if (!same_mac(f, own.mac))
            fail("ARP reply not sent to the host");
        if (get16(a) != 1 || get16(a + 2) != 0x0800 || a[4] != 6 || a[5] != 4 || get16(a + 6) != 2)
            fail("ARP reply with bad fixed fields");
        else if (!same_mac(a + 8, hub.mac) || get32(a + 14) != hub.ip || !same_mac(a + 18, own.mac) ||
                 get32(a + 24) != own.ip)
            fail("ARP reply with wrong addresses");
        else if (!lost)
            arp_done = true;
        return;
    }
    if (type != 0x0800) {
        fail("EtherType " + std::to_string(type));
        return;
    }
    // header-only MEPs go to the broadcast addresses until the port knows its host
    const bool to_all = same_mac(f, kBroadcastMac);
    if (!same_mac(f, own.mac) && !to_all)
        fail("IPv4 frame not sent to the host's MAC address");

    // IPv4
    const uint8_t* ip = f + 14;
    const uint16_t total = get16(ip + 2);
    if (ip[0] != 0x45) {
        fail("IPv4 version and header length not 0x45");
        return;
    }
    if (total + 14u + 4u > size || (size > 64 && total + 18u != size)) {
        fail("IPv4 total length " + std::to_string(total) + " in a frame of " + std::to_string(size) + " bytes");
        return;
    }
    if (ip_checksum(ip, 20) != 0)
        fail("IPv4 header checksum");
    const uint16_t ident = get16(ip + 4);
    if (have_ident_ && ident != static_cast<uint16_t>(hub_ident_ + 1))
        fail("IPv4 identification " + std::to_string(ident) + " after " + std::to_string(hub_ident_));
    have_ident_ = true;
    hub_ident_ = ident;
    if (get16(ip + 6) != 0x4000)
        fail("IPv4 flags and offset not don't-fragment");
    if (ip[8] != 64)
        fail("TTL " + std::to_string(ip[8]));
    if (ip[9] != 17) {
        fail("IPv4 protocol " + std::to_string(ip[9]));
        return;
    }
    if (get32(ip + 12) != hub.ip || get32(ip + 16) != (to_all ? kBroadcastIp : own.ip))
        fail("IPv4 addresses " + ip_text(get32(ip + 12)) + " to " + ip_text(get32(ip + 16)));

    // UDP
    const uint8_t* udp = ip + 20;
    const uint16_t source_port = get16(udp);
    const uint16_t length = get16(udp + 4);
    if (get16(udp + 2) != (to_all ? kPortMep : own.port))
        fail("UDP destination port " + std::to_string(get16(udp + 2)) + (to_all ? " in a broadcast" : ""));
    if (length + 20u != total) {
        fail("UDP length " + std::to_string(length) + " in an IPv4 total of " + std::to_string(total));
        return;
    }
    if (get16(udp + 6) != 0)
        fail("UDP checksum not zero");
    const std::vector<uint8_t> payload(udp + 8, udp + length);
    if (to_all) {
        ++broadcast;
        if (source_port != kPortMep || payload.size() < 8 || !(payload[3] & 1))
            fail("broadcast frame that is not a header-only MEP");
        else if (unicast_seen_)
            fail("header-only MEP to the broadcast address after MEPs to the host's own address");
    } else if (source_port == kPortMep) {
        unicast_seen_ = true;
    }
    if (source_port == kPortMep)
        mep(payload, lost, now);
    else if (source_port == kPortRegister && port_ == 0)
        response(payload);
    else
        fail("UDP source port " + std::to_string(source_port));
}

void Host::mep(const std::vector<uint8_t>& payload, bool lost, int64_t now)
{
    bool dropped = lost;
    const bool is_header_only = payload.size() >= 8 && (payload[3] & 1);
    if (!lost && !is_header_only && lose_meps_ > 0) {
        --lose_meps_;
        dropped = true;
    }
    if (is_header_only && !lost)
        header_only_times.push_back(now);
    if (config.strict) {
        strict_mep(payload, dropped, now);
        return;
    }
    // A header-only MEP sent before the port took its first grant carries
    // epoch 0 (specification, Section 7.3). The host cannot see that grant
    // being taken, so epoch 0 is accepted until a MEP with records has come.
    mep_epoch = config.epoch;
    if (is_header_only && !records_seen_ && payload.size() >= 24 && get16(payload.data() + 12) == 0)
        mep_epoch = 0;
    records_seen_ = records_seen_ || (!is_header_only && payload.size() >= 24);
    if (on_mep)
        on_mep(payload, dropped, now);
    // a host takes no sequence number from a MEP whose header is broken
    if (payload.size() < 24 || payload[0] != 0x01 || get16(payload.data() + 8) != payload.size())
        return;
    const uint32_t sequence = get32(payload.data() + 4);
    if (dropped)
        return;

    if (is_header_only) {
        ++header_only;
        started_ = true;
        // a header-only MEP tells a restarted host where to grant from
        if (sequence + config.window - 1 != grant_)
            grants_due_.push_back({now + static_cast<int64_t>(config.grant_delay_us * kMicrosecond),
                                   sequence + config.window - 1, true});
        return;
    }
    ++meps;
    bytes += payload.size();
    if (first_mep < 0)
        first_mep = now;
    last_mep = now;
    grants_due_.push_back({now + static_cast<int64_t>(config.grant_delay_us * kMicrosecond), sequence + config.window,
                           false});
}

// =============================================================================
// Host following every credit rule
// =============================================================================

bool Host::granted_with(uint16_t epoch) const
{
    for (const uint16_t e : granted_epochs_)
        if (e == epoch)
            return true;
    return false;
}

void Host::restart(int64_t now)
{
    ++config.epoch;
    started_ = false;
    have_grant_ = false;
    grants_due_.clear();
    consumed_.clear();
    restart_times.push_back(now);
}

void Host::hold(bool on, int64_t until)
{
    held_ = on;
    held_until_ = until;
}

void Host::strict_mep(const std::vector<uint8_t>& payload, bool dropped, int64_t now)
{
    auto deliver = [&](uint16_t epoch, bool lost) {
        mep_epoch = epoch;
        if (on_mep)
            on_mep(payload, lost, now);
    };
    auto fail = [&](const std::string& text) {
        if (rule_error)
            rule_error(text);
    };
    if (payload.size() < 24 || payload[0] != 0x01 || get16(payload.data() + 8) != payload.size()) {
        deliver(config.epoch, dropped);
        return;
    }
    const uint32_t sequence = get32(payload.data() + 4);
    const uint16_t epoch = get16(payload.data() + 12);
    const std::string name = "MEP " + std::to_string(sequence) + " of epoch " + std::to_string(epoch);

    // The epoch of a header-only MEP is ignored, but it must still be 0
    // before any grant was taken, or an epoch the host has granted with.
    if (payload[3] & 1) {
        ++header_only;
        const bool known = epoch == 0 ? !have_record_epoch_ : granted_with(epoch);
        deliver(known ? epoch : config.epoch, dropped);
        if (dropped)
            return;
        if (!started_) {
            last_ = sequence - 1;
            started_ = true;
        } else if (newer(sequence - 1, last_)) {
            last_ = sequence - 1;
        }
        grants_due_.push_back({now + static_cast<int64_t>(config.grant_delay_us * kMicrosecond),
                               last_ + config.window, true});
        return;
    }

    // epoch of a MEP with records
    if (have_record_epoch_ && epoch_before(epoch, record_epoch_))
        fail(name + " after MEPs of epoch " + std::to_string(record_epoch_));
    if (!have_record_epoch_ || epoch_before(record_epoch_, epoch))
        record_epoch_ = epoch;
    have_record_epoch_ = true;
    if (epoch != config.epoch) {
        if (granted_with(epoch) && epoch_before(epoch, config.epoch)) {
            ++old_epoch_meps;
            deliver(epoch, true);
        } else {
            deliver(config.epoch, dropped);
        }
        return;
    }
    if (!started_)
        fail(name + " before the host's first header-only MEP");

    // late copies, compared with the MEP that was consumed
    const uint32_t crc = crc32(payload.data(), payload.size());
    if (!newer(sequence, last_)) {
        ++late_copies;
        for (const auto& kept : consumed_)
            if (kept.first == sequence && kept.second != crc)
                fail(name + ": late copy differs from the MEP consumed");
        return;
    }
    if (newer(sequence, last_ + config.window))
        fail(name + " beyond the host's window, last consumed " + std::to_string(last_));
    deliver(epoch, dropped);
    if (dropped)
        return;

    // consumed, and the missing MEPs before it given up
    last_ = sequence;
    consumed_.push_back({sequence, crc});
    if (consumed_.size() > kCopiesKept)
        consumed_.pop_front();
    ++meps;
    bytes += payload.size();
    if (first_mep < 0)
        first_mep = now;
    last_mep = now;
    grants_due_.push_back({now + static_cast<int64_t>(config.grant_delay_us * kMicrosecond),
                           last_ + config.window, false});
}

void Host::response(const std::vector<uint8_t>& payload)
{
    if (payload.size() < 14) {
        if (error)
            error("register response of " + std::to_string(payload.size()) + " bytes");
        return;
    }
    const uint16_t type = get16(payload.data());
    const uint16_t sequence = get16(payload.data() + 2);
    const uint32_t data = get32(payload.data() + 8);
    const uint16_t status = get16(payload.data() + 12);
    // A request sent again after a time-out can be answered twice, because
    // the first response may be queued behind a long frame (11.2 has the host
    // take only the response it awaits).
    if ((!waiting_ || sequence != sequence_) && sequence == completed_sequence_) {
        completed_sequence_ = -1;
        return;
    }
    if (!waiting_ || sequence != sequence_) {
        if (error)
            error("register response with sequence " + std::to_string(sequence) + " not awaited");
        return;
    }
    if (type != (waiting_type_ | 0x8000)) {
        if (error)
            error("register response type " + std::to_string(type) + " to a request of type " +
                  std::to_string(waiting_type_));
    }
    waiting_ = false;
    completed_sequence_ = retries_ > 0 ? sequence : -1;
    retries_ = 0;
    if (waiting_type_ == 0x0012) {
        opened_ = true;
        return;
    }
    const RegisterRequest r = requests_.front();
    requests_.pop_front();
    if (r.done)
        r.done(status, data);
}

}  // namespace tb
